# ------------------------------------------------------------------------------
# route.tcl    Detailed routing of sched
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl

sched_load 7_repair
rules_routing_layers
set ::clock_tree_built 1
sched_read_sdc $::env(FUNC_SDC)

if {![grt::have_routes]} { error "7_repair holds no global routes" }

# ==============================================================================
# Routing
# ==============================================================================

# The layer range is the one set above for signal and clock nets. The reserved
# M6 and M7 tracks are absent from the track grid, so the router never draws a
# wire centred on them.
# The router stops after six passes (it counts from 0). A full run of 64
# passes does not fit in a working day at this size: in run R3, with the
# crowded area north-west of the macros, each early pass took 40 to 50
# minutes at eleven threads. Later passes take time in proportion to the
# violations left, so with that area spread they should be short. What is
# left is reported and mended afterwards.
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 5 \
  -verbose 1

sched_save 8_route

# ==============================================================================
# Reports
# ==============================================================================

set violations [detailed_route_num_drvs]
set report [open $report_dir/route_summary.txt w]
puts $report [format "%-26s %10d" router_violations $violations]
close $report
puts "router violations: $violations"
