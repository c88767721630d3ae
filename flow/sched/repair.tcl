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

# ==============================================================================
# Scan enable tree
# ==============================================================================

# scan_en reaches every scan flop. Case analysis holds it in func mode, so
# repair leaves it alone, and it is buffered here by location: one buffer for
# each bin of flops, then for each group of those buffers, up to one buffer
# that the port drives. The router had warned that the single net slowed it.
# Its hold in shift mode is repaired after the func hold below.
set scan_enable_levels {
  {10.8  10.8  32 BUFx4_ASAP7_75t_L}
  {54.0  54.0  24 BUFx8_ASAP7_75t_L}
  {108   108   24 BUFx12_ASAP7_75t_L}
  {1000  1000  24 BUFx12_ASAP7_75t_L}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_buffers 0
set level 0
foreach entry $scan_enable_levels {
  lassign $entry bin_width bin_height fanout cell
  incr level
  set bins [dict create]
  foreach pin [get_pins -of_objects [get_nets scan_en]] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "scan_en load [get_full_name $pin] has no location" }
    set key [list [expr {int($x / ($bin_width * $dbu))}] [expr {int($y / ($bin_height * $dbu))}]]
    dict lappend bins $key [list $x $y $pin]
  }
  set index 0
  foreach key [lsort [dict keys $bins]] {
    set loads [lsort -integer -index 0 [dict get $bins $key]]
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell $cell -net scan_en \
        -load_pins [lmap load $group {lindex $load 2}] \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name scan_en_buffer_${level}_$index -net_name scan_en_${level}_$index
      incr index
      incr scan_enable_buffers
    }
  }
  puts "scan_en level $level: $index buffers"
}

# ==============================================================================
# Port buffers
# ==============================================================================

# Every signal port gets a buffer (ports.tcl).
source [file join [file dirname [info script]] ports.tcl]
set port_buffers [sched_port_buffers BUFx4_ASAP7_75t_L port_buffer]
puts "port buffers inserted: $port_buffers"

detailed_placement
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
sched_scan_enable_hold $hold_margin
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
