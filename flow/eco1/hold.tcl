# ------------------------------------------------------------------------------
# hold.tcl    ECO 1 design repair and hold margin
# ------------------------------------------------------------------------------

source [file join [file dirname [file dirname [info script]]] sched setup.tcl]
source $flow_dir/rules.tcl

sched_load 8_eco1_patch
rules_apply_padding
rules_routing_layers
source $flow_dir/sched/route_layers.tcl
set ::clock_tree_built 1
sched_read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]

# Released cells keep their masters and places. The design and setup repair
# may only add buffers and size the cells that the patch added. The hold
# repair only inserts buffers, and it cannot insert one at the pin of a cell
# that is marked, so the mark is lifted for it.
set handle [open $report_dir/eco1_added.txt]
set patch_cells [dict create]
foreach name [split [string trim [read $handle]] \n] { dict set patch_cells $name 1 }
close $handle
set released [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    $inst setDoNotTouch 1
  }
}

# ==============================================================================
# Parasitics
# ==============================================================================

# Released nets take release 1.0's extracted parasitics. The nets of the patch
# have no wires yet and take the placement estimate, which the SPEF does not
# overwrite.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO1_SPEF)
}

proc scene_slack {scene check} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $check] * 1e12}]
}
proc eco1_figures {} {
  return [list [scene_slack ss max] [scene_slack ss min] [scene_slack ff min]]
}
set before [eco1_figures]
puts "before repair: setup SS [lindex $before 0] ps, hold SS [lindex $before 1] ps, hold FF [lindex $before 2] ps"

global_route -start_incremental

# ==============================================================================
# Repair
# ==============================================================================

# The long net from the work link to the counter is buffered here. Nets held
# constant by case analysis are repaired too, as in release 1.0's ECO stage.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
sched_read_sdc $::env(FUNC_SDC)
if {[scene_slack ss max] < 10.0} {
  repair_timing -setup -setup_margin 10 -verbose
}

# Hold at 9 ps, so that each endpoint keeps the 6 ps that the chip asks for
# with 3 ps for the difference between this estimate and sign-off's
# extraction of the rerouted nets.
set eco1_hold_margin 9
dict for {name state} $released { [$block findInst $name] setDoNotTouch 0 }
repair_timing -hold -hold_margin $eco1_hold_margin -verbose

set after [eco1_figures]
puts "after repair: setup SS [lindex $after 0] ps, hold SS [lindex $after 1] ps, hold FF [lindex $after 2] ps"

# ==============================================================================
# Legalization
# ==============================================================================

set locked {}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed 0
foreach inst $locked {
  if {[dict get $released [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
if {$changed > 0} { error "$changed released cells changed master or place in the repair" }

# ==============================================================================
# Global routes of the touched nets
# ==============================================================================

set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion -resistance_aware

set report [open $report_dir/eco1_hold.txt w]
puts $report [format "%-34s %10s %10s" figure before after]
foreach name {setup_worst_ss_ps hold_worst_ss_ps hold_worst_ff_ps} \
        was $before now $after {
  puts $report [format "%-34s %10.1f %10.1f" $name $was $now]
}
puts $report [format "%-34s %10d" cells_added_by_patch [dict size $patch_cells]]
puts $report [format "%-34s %10d" cells_added_by_repair [expr {[llength $added] - [dict size $patch_cells]}]]
puts $report [format "%-34s %10d" nets_to_route [dict size $touched]]
close $report

# The routing step of release 1.0's ECO stage takes this database by name.
sched_save 8_eco_placed
