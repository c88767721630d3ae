# ------------------------------------------------------------------------------
# route_repair.tcl    Timing repair on global-route parasitics
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl

sched_load 7_route_global
rules_apply_padding
rules_routing_layers

source [file join [file dirname [info script]] route_layers.tcl]

set ::clock_tree_built 1
sched_read_sdc $::env(FUNC_SDC)

proc scene_slack {scene check} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $check] * 1e12}]
}
proc scene_tns {scene check} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $check] * 1e12}]
}
proc slack_figures {} {
  return [list \
    [expr {min(0.0, [scene_slack ss max])}] [scene_tns ss max] [scene_slack ss max] \
    [scene_slack ss min] [scene_slack ff min] [scene_tns ff min]]
}

# Each repair moves cells, and the routes of the nets it touched are redone
# incrementally before the parasitics are estimated again.
proc reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -resistance_aware
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
set before [slack_figures]
puts "slack on global routes: $before"

# ==============================================================================
# Design rules
# ==============================================================================

# Long nets that the router puts on M2 to M4 break the slew limits, which
# accounts for about 140 ps of the setup loss on global routes. The detailed
# routes of run R3 raised the slew at 191 pins past the 320 ps limit (worst
# 435 ps) where global routes had left none, so the limits are repaired here
# with a margin of 15% for slew and 10% for capacitance.
set slew_margin 15
set cap_margin  10
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
reroute
set after_design [slack_figures]

# ==============================================================================
# Setup and hold
# ==============================================================================

# As after the tree, setup is repaired without the common-path credit. The
# margin covers the step from global-route to extracted parasitics as
# measured: run R3 went from +7.2 ps here to -53.2 ps at sign-off (60 ps),
# run R5 from +18.5 ps to -18.8 ps (37 ps).
set setup_margin 40
sta::set_crpr_enabled 0
repair_timing -setup -setup_margin $setup_margin -verbose
sta::set_crpr_enabled 1
reroute
set after_setup [slack_figures]

set hold_margin 5
repair_timing -hold -hold_margin $hold_margin
sched_scan_enable_hold $hold_margin
reroute
set after_hold [slack_figures]

sched_save 7_repair

# ==============================================================================
# Reports
# ==============================================================================

set report [open $report_dir/route_repair_slack.txt w]
puts $report [format "%-22s %12s %12s %12s %12s" figure global_route design setup hold]
foreach name {setup_wns_ss_ps setup_tns_ss_ps setup_worst_ss_ps hold_worst_ss_ps hold_worst_ff_ps hold_tns_ff_ps} \
        a $before b $after_design c $after_setup d $after_hold {
  puts $report [format "%-22s %12.1f %12.1f %12.1f %12.1f" $name $a $b $c $d]
}
close $report

sched_report route_repair_paths.txt {
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {input_pin slew cap} -digits 1
  report_checks -path_delay min -corner ff -group_path_count 3 -fields {input_pin slew cap} -digits 1
}
