# ------------------------------------------------------------------------------
# eco.tcl    Repair on the routed layout with extracted parasitics
# ------------------------------------------------------------------------------

# The last slew, capacitance, setup and hold misses are judged on the routed
# wires and mended in place: extraction as in the final stage, repair with the
# extracted parasitics read at both corners, legalization of the new and
# resized cells alone, and routing of the nets that they touch. The other
# wires stay as they are.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl

sched_load 8_route
rules_apply_padding
rules_routing_layers
source [file join [file dirname [info script]] route_layers.tcl]

set ::clock_tree_built 1
sched_read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
if {![grt::have_routes]} { error "8_route holds no global routes" }

# ==============================================================================
# Extracted parasitics
# ==============================================================================

# The parasitics come from eco_extract.tcl, run in a process of its own on
# the same routed layout (extraction in this session would rewrite the wires
# that the router reads below). ECO_SPEF_SS and ECO_SPEF_FF name the files to
# read, which may also be the sign-off command's.
proc read_given_spef {} {
  foreach corner {ss ff} {
    set file $::env(ECO_SPEF_[string toupper $corner])
    if {![file exists $file]} { error "no SPEF $file" }
    read_spef -corner $corner $file
  }
}

proc scene_slack {scene check} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $check] * 1e12}]
}
proc scene_tns {scene check} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $check] * 1e12}]
}
proc limit_misses {} {
  set log [sched_capture {report_check_types -max_slew -max_capacitance -violators}]
  return [llength [regexp -all -inline -line {VIOLATED} $log]]
}
proc eco_figures {} {
  return [list [scene_slack ss max] [scene_tns ss max] [scene_slack ss min] \
               [scene_slack ff min] [scene_tns ff min] [limit_misses]]
}

if {![info exists ::env(ECO_SPEF_SS)] || ![info exists ::env(ECO_SPEF_FF)]} {
  error "ECO_SPEF_SS and ECO_SPEF_FF must name the routed layout's SPEF"
}
read_given_spef
set before [eco_figures]
puts "figures on extracted parasitics before the repair: $before"

# ==============================================================================
# Repair
# ==============================================================================

# The state of every cell before the repair, to find what it changed
set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Clock cells clear of the M5 straps (clock_cells.tcl) are the clock stage's
# work and are only counted here. Moving them on the routed layout, as tried
# on run R5, had the router take their rerouted nets onto M3 and M4 (155
# misses of the clock layer rule against 42) and shifted hold by 3 ps.
source [file join [file dirname [info script]] clock_cells.tcl]
puts "clock cells beside an M5 strap: [dict size [sched_clock_cells_at_straps]]"

# Small margins: the parasitics here are the extracted ones, and only the
# rerouted nets change after the repair. Hold takes 10 ps: with 5 ps here,
# run R8's final layout kept 1.7 ps at FF, and at least 6 ps is wanted.
set eco_slew_margin  5
set eco_cap_margin   5
set eco_setup_margin 10
set eco_hold_margin  10
# Nets held constant by case analysis (test_mode and scan_en and the logic
# behind them) carry no slew in the repair's view, yet the sign-off limits
# apply to them: in run R5 one inverter behind test_mode drove a 160 um net
# at 749 ps. The case analysis is lifted for the design repair alone.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
sched_read_sdc $::env(FUNC_SDC)
sta::set_crpr_enabled 0
repair_timing -setup -setup_margin $eco_setup_margin -verbose
sta::set_crpr_enabled 1
repair_timing -hold -hold_margin $eco_hold_margin -verbose
sched_scan_enable_hold $eco_hold_margin

# Setup repair may take a port buffer out as a move, and a port whose net
# joined one gate to the port never had one.
source [file join [file dirname [info script]] ports.tcl]
puts "port buffers inserted: [sched_port_buffers BUFx4_ASAP7_75t_L eco_port_buffer]"

# Only new and resized cells are legalized; the rest are locked in place.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]
      || [lindex [dict get $cell_state $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires and is routed again.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cell_state $name] && [dict get $cell_state $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set dirty [$net getName] $net
  }
}
set rerouted 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "cells changed by the repair: [dict size $changed]; nets to route again: [dict size $dirty] ($rerouted with wires)"

global_route -end_incremental -allow_congestion -resistance_aware

if {[info exists ::env(ECO_SKIP_ROUTE)]} {
  puts "detailed routing left out (ECO_SKIP_ROUTE)"
  exit 0
}

# The database before detailed routing, to restart the routing from
# (eco_route.tcl run alone with ECO_ROUTE_ONLY), and the figures so far
sched_save 8_eco_placed
set repair_report [open $report_dir/eco_repair.txt w]
foreach name {setup_worst_ss_ps setup_tns_ss_ps hold_worst_ss_ps hold_worst_ff_ps hold_tns_ff_ps limit_misses} \
        value $before {
  puts $repair_report [format "%-22s %12.1f" $name $value]
}
puts $repair_report [format "%-22s %12d" cells_changed [dict size $changed]]
puts $repair_report [format "%-22s %12d" nets_rerouted [dict size $dirty]]
close $repair_report

source [file join [file dirname [info script]] eco_route.tcl]
