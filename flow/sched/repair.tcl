# ------------------------------------------------------------------------------
# repair.tcl    Timing repair after the clock tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl

sched_load 6_cts
rules_apply_padding
rules_routing_layers

# Port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
sched_read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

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
set before_repair [slack_figures]
puts "slack before repair: $before_repair"

# ==============================================================================
# Design rules
# ==============================================================================

repair_design
estimate_parasitics -placement

# ==============================================================================
# Setup
# ==============================================================================

# Clock reconvergence pessimism removal is switched off for setup repair only.
# With it, every move recomputed arrivals and requireds over most of the design
# (about 10 s a move). Without it the paths are judged up to the common-path
# pessimism (7 to 14 ps here) worse than they are, so the repair errs safe.
sta::set_crpr_enabled 0
repair_timing -setup -verbose
sta::set_crpr_enabled 1
estimate_parasitics -placement
set after_setup [slack_figures]
puts "slack after setup repair: $after_setup"

# ==============================================================================
# Hold
# ==============================================================================

# Hold is repaired at SS and FF together, with a few picoseconds kept back for
# the change from estimated to extracted wires.
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -verbose
estimate_parasitics -placement

detailed_placement
check_placement -verbose

sched_save 6_repair

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
set after_repair [slack_figures]

set report [open $report_dir/repair_slack.txt w]
puts $report [format "%-22s %14s %14s %14s" figure before after_setup after_hold]
foreach name {setup_wns_ss_ps setup_tns_ss_ps setup_worst_ss_ps hold_worst_ss_ps hold_worst_ff_ps hold_tns_ff_ps} \
        before $before_repair setup $after_setup after $after_repair {
  puts $report [format "%-22s %14.1f %14.1f %14.1f" $name $before $setup $after]
}
close $report

sched_report repair_paths.txt {
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {input_pin slew cap} -digits 1
  report_checks -path_delay min -corner ss -group_path_count 3 -fields {input_pin slew cap} -digits 1
  report_checks -path_delay min -corner ff -group_path_count 3 -fields {input_pin slew cap} -digits 1
}
