# ------------------------------------------------------------------------------
# fix.tcl    ECO 1 hold repair on the routed layout
# ------------------------------------------------------------------------------

# The hold step repairs on release 1.0's parasitics, which do not describe the
# released nets that the patch reconnected. In the first routing the branch
# from the work_ready port buffer to the pending register's gate, 200 um
# across the die, carried only its released parasitics in that step, was not
# buffered, and missed setup by 20.4 ps at SS. On the routed layout, with its
# own extraction (extract.tcl, in a process of its own), such nets are
# buffered, the last setup misses repaired on the patch's cells, and the
# endpoints under the hold margin get buffers. Only new cells move, and their
# nets are routed again.

source [file join [file dirname [file dirname [info script]]] sched setup.tcl]
source $flow_dir/rules.tcl

sched_load 8_eco_routed
rules_apply_padding
rules_routing_layers
source $flow_dir/sched/route_layers.tcl
set ::clock_tree_built 1
sched_read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
if {![grt::have_routes]} { error "8_eco_routed holds no global routes" }
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/8_eco_routed.spef
}

proc scene_slack {scene check} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $check] * 1e12}]
}
set before [list [scene_slack ss max] [scene_slack ss min] [scene_slack ff min]]
puts "before repair: setup SS [lindex $before 0] ps, hold SS [lindex $before 1] ps, hold FF [lindex $before 2] ps"

set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Released cells and the hold step's buffers keep their masters; the patch's
# cells may be sized.
set handle [open $report_dir/eco1_added.txt]
set patch_cells [dict create]
foreach name [split [string trim [read $handle]] \n] { dict set patch_cells $name 1 }
close $handle
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
repair_design
if {[scene_slack ss max] < 10.0} {
  repair_timing -setup -setup_margin 10 -verbose
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Hold to 8 ps here, on the router's own wires, for the 6 ps of sign-off
set eco1_hold_margin 8
repair_timing -hold -hold_margin $eco1_hold_margin -verbose
set after [list [scene_slack ss max] [scene_slack ss min] [scene_slack ff min]]
puts "after repair: setup SS [lindex $after 0] ps, hold SS [lindex $after 1] ps, hold FF [lindex $after 2] ps"

# ==============================================================================
# Legalization and routing of the new buffers
# ==============================================================================

set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]
      || [lindex [dict get $cell_state $name] 0] ne [[$inst getMaster] getName]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $locked {
  set name [$inst getName]
  if {[dict exists $patch_cells $name]} continue
  if {[dict get $cell_state $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    error "$name changed master or place in the repair"
  }
}

set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
# ECO_FREE_PINS names pins without an access point from an earlier attempt.
# The nets of their cells lose their wires too, as in release 1.0's ECO
# routing step.
set freed_pins [expr {[info exists ::env(ECO_FREE_PINS)] ? [regexp -all -inline {\S+} $::env(ECO_FREE_PINS)] : {}}]
foreach pin $freed_pins {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} { error "no instance for pin $pin" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion -resistance_aware

# A stop on DRT-1231 names the pin in the log only. The pins go to
# eco_free_pins.txt with those freed before, and the process exits with 3 for
# route.sh to run this step again.
if {[llength $added] > 0} {
  if {[catch {detailed_route -output_drc $report_dir/eco1_fix_drc.rpt -verbose 1} message]} {
    puts "detailed routing stopped: $message"
    if {![string match *DRT-1231* $message]} { error $message }
    flush stdout
    after 2000
    set handle [open $::env(ECO_LOG)]
    set text [read $handle]
    close $handle
    set pins $freed_pins
    foreach {line pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin ni $pins} { lappend pins $pin }
    }
    if {[llength $pins] == [llength $freed_pins]} { error "DRT-1231 named no new pin" }
    set handle [open $build_dir/eco_free_pins.txt w]
    puts $handle [join $pins " "]
    close $handle
    exit 3
  }
}
set violations [expr {[llength $added] > 0 ? [detailed_route_num_drvs] : 0}]
if {$violations > 0} { error "$violations router violations after the hold buffers" }

set report [open $report_dir/eco1_fix.txt w]
puts $report [format "%-24s %10s %10s" figure before after]
foreach name {setup_worst_ss_ps hold_worst_ss_ps hold_worst_ff_ps} was $before now $after {
  puts $report [format "%-24s %10.1f %10.1f" $name $was $now]
}
puts $report [format "%-24s %10d" cells_added_or_sized [llength $added]]
puts $report [format "%-24s %10d" nets_routed [dict size $touched]]
puts $report [format "%-24s %10d" pins_freed [llength $freed_pins]]
puts $report [format "%-24s %10d" router_violations $violations]
close $report

# The clock stage takes the routed layout by release 1.0's name.
sched_save 8_eco
