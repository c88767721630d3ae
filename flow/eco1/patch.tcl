# ------------------------------------------------------------------------------
# patch.tcl    ECO 1 functional patch on release 1.0's layout
# ------------------------------------------------------------------------------

source [file join [file dirname [file dirname [info script]]] sched setup.tcl]
source $flow_dir/rules.tcl

read_db $::env(ECO1_START)
sched_read_liberty
sched_dont_use
sched_set_rc
rules_apply_padding
rules_routing_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Fillers go back in the final stage.
remove_fillers
source $flow_dir/sched/route_layers.tcl
global_route -start_incremental

# The state of every cell before the patch, for the report and the checks
set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ==============================================================================
# Patch from the new netlist
# ==============================================================================

# Released names escape the brackets of Yosys's escaped identifiers.
proc eco1_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "no instance $name in the released layout"
}

proc eco1_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# An input port's logic hangs on its port buffer's output, since a port net
# feeds buffers only.
proc eco1_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [sched_is_buffer [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "port $name has no buffer to take its logic from"
}

proc eco1_pin_net {inst_name pin} {
  set iterm [[eco1_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $inst_name/$pin" }
  return [$iterm getNet]
}

proc eco1_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  odb::dbInst_create [ord::get_db_block] $master $name
}

proc eco1_connect {inst_name pin net} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
  $iterm connect $net
}

# Added registers are created as SDFH, the scan twin that the flow swaps in,
# under the new netlist's name, with its brackets escaped as the released
# names have them. A kept register only changes its D net; the old net is
# swept below.
set swept_nets {}
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
proc eco1_register_pin {name pin net} {
  global eco1_added_registers swept_nets scan_master
  set block [ord::get_db_block]
  if {[dict exists $eco1_added_registers $name]} {
    set released_name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $released_name]
    if {$inst eq "NULL"} { set inst [odb::dbInst_create $block $scan_master $released_name] }
  } else {
    set inst [eco1_find_inst $name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $name/$pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend swept_nets $old
    $iterm disconnect
  }
  $iterm connect $net
}

# Nets whose pins change lose their wires and are routed again, along with
# every net of a new cell.
set touched_nets [dict create]
proc eco1_touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] 1
}

source $flow_dir/sched/ports.tcl
source $build_dir/eco1_cones.tcl

# ==============================================================================
# Dead gates
# ==============================================================================

# Cells whose outputs no longer reach a load are removed, from the old D nets
# back towards the registers. Registers, macros and clock cells stay.
proc eco1_removable {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]}]
}

set removed {}
set queue [lmap net $swept_nets {$net getName}]
set swept_names $queue
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {$loads > 0} continue
  if {[llength $drivers] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set driver [lindex $drivers 0]
  if {![eco1_removable $driver]} continue
  set busy 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && $other ne $net} {
      foreach load [$other getITerms] { if {[$load isInputSignal]} { set busy 1 } }
    }
    if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
  }
  if {$busy} continue
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
  lappend swept_names {*}$inputs
}
puts "dead cells removed: [llength $removed]"

# ==============================================================================
# Placement of the new cells
# ==============================================================================

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cell_state [$inst getName]]} { lappend added $inst }
}

# Start each new cell at the mean of the cells it shares nets with, over a
# few rounds, and leave supply, clock and scan-enable nets out of the mean.
proc eco1_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend found [$other getInst] }
    }
  }
  return $found
}

set position [dict create]
set fixed_sum {0 0 0}
foreach inst $added {
  set xs 0.0; set ys 0.0; set count 0
  foreach other [eco1_neighbours $inst] {
    if {[dict exists $cell_state [$other getName]]} {
      lassign [$other getLocation] x y
      set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}]; incr count
    }
  }
  if {$count > 0} {
    dict set position [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
  }
}
set register_area [[eco1_find_inst {u_regs.acknowledge_rdata[0]$_DFFE_PP_}] getLocation]
foreach inst $added {
  if {![dict exists $position [$inst getName]]} { dict set position [$inst getName] $register_area }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs 0.0; set ys 0.0; set count 0
    foreach other [eco1_neighbours $inst] {
      if {[dict exists $position [$other getName]]} {
        lassign [dict get $position [$other getName]] x y
      } else {
        lassign [$other getLocation] x y
      }
      set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}]; incr count
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# ==============================================================================
# Clock, scan enable and scan chain of the added registers
# ==============================================================================

# Each added register joins the nearest leaf net of the register tree that
# already clocks the kept registers, at most eight more sinks on one net, so
# that no new clock net is made and the leaf slew stays close.
set leaf_nets [dict create]
dict for {name master} $eco1_kept_registers {
  set net [[[eco1_find_inst $name] findITerm CLK] getNet]
  dict set leaf_nets [$net getName] $net
}
proc eco1_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  error "no driver on [$net getName]"
}
proc eco1_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set added_registers {}
dict for {name master} $eco1_added_registers {
  lappend added_registers [eco1_find_inst $name]
}
set added_sinks [dict create]
set scan_enable_source [eco1_find_inst {u_regs.acknowledge_rdata[0]$_DFFE_PP_}]
set scan_enable [[$scan_enable_source findITerm SE] getNet]
foreach inst $added_registers {
  set best ""
  dict for {name net} $leaf_nets {
    if {[dict exists $added_sinks $name] && [dict get $added_sinks $name] >= 8} continue
    set distance [eco1_distance [$inst getLocation] [eco1_driver_location $net]]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf net left for [$inst getName]" }
  [$inst findITerm CLK] connect [dict get $leaf_nets $best]
  dict incr added_sinks $best
  [$inst findITerm SE] connect $scan_enable
}
dict for {name count} $added_sinks { puts "leaf net $name: $count added sinks" }

# The added registers go into one core chain between two kept registers of
# sched_regs, at the link whose detour through them is shortest, in an order
# that walks from one end of the link to the other.
proc eco1_centre {insts} {
  set xs 0.0; set ys 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}
proc eco1_scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
    if {![sched_is_buffer $driver]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}

set centre [eco1_centre $added_registers]
set best ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_regs.* $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $added_registers $inst] >= 0} continue
  set source [eco1_scan_source [$inst findITerm SI]]
  if {$source eq "" || ![string match u_regs.* [$source getName]]} continue
  set detour [expr {[eco1_distance [$source getLocation] $centre] + [eco1_distance $centre [$inst getLocation]] \
                    - [eco1_distance [$source getLocation] [$inst getLocation]]}]
  if {$best eq "" || $detour < $best_detour} {
    set best $inst
    set best_source $source
    set best_detour $detour
  }
}
if {$best eq ""} { error "no scan link between two registers of sched_regs" }

set order {}
set left $added_registers
set here [$best_source getLocation]
while {[llength $left] > 0} {
  set next ""
  foreach inst $left {
    set distance [eco1_distance $here [$inst getLocation]]
    if {$next eq "" || $distance < $next_distance} { set next $inst; set next_distance $distance }
  }
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set here [$next getLocation]
}
set chain_input [[$best findITerm SI] getNet]
eco1_touch $chain_input
[$best findITerm SI] disconnect
foreach inst $order {
  [$inst findITerm SI] connect $chain_input
  set chain_input [[$inst findITerm QN] getNet]
}
[$best findITerm SI] connect $chain_input
puts "scan: [llength $order] added registers stitched between [$best_source getName] and [$best getName]"

# The chain that took them is found by following it to its scan_out port,
# and its length in release 1.0's chain report grows by their number.
proc eco1_next_scan {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { return [list port $chain] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $load]
      }
      if {[sched_is_buffer $load]} { lappend queue [[$load findITerm Y] getNet] }
    }
  }
  error "scan chain ends after [$inst getName] without a scan_out port"
}
set here $best
set steps 0
while {1} {
  lassign [eco1_next_scan $here] kind next
  if {$kind eq "port"} { set stitched_chain $next; break }
  set here $next
  if {[incr steps] > 2000} { error "scan chain after [$best getName] does not end" }
}
set handle [open $::env(ECO1_SCAN_REPORT)]
set chain_lines [split [string trimright [read $handle]] \n]
close $handle
set handle [open $report_dir/scan_chains.txt w]
foreach line $chain_lines {
  if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(.*)$} $line -> chain middle length rest] && $chain == $stitched_chain} {
    set line [format "%-6d %-7s %7d%s" $chain [string trim $middle] [expr {$length + [llength $order]}] $rest]
  }
  puts $handle $line
}
close $handle
puts "scan: chain $stitched_chain takes the added registers"

# ==============================================================================
# Legalization
# ==============================================================================

# Only the new cells move. Every released cell is locked in place.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cell_state [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0
foreach inst $locked {
  lassign [dict get $cell_state [$inst getName]] master x y
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
if {$moved > 0} { error "$moved released cells moved in legalization" }

# ==============================================================================
# Global routes of the touched nets
# ==============================================================================

foreach name $swept_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} { eco1_touch $net }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { eco1_touch $net }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion -resistance_aware
puts "nets to route again: [dict size $touched_nets] ($rerouted with wires)"

# ==============================================================================
# Report
# ==============================================================================

set report [open $report_dir/eco1_patch.txt w]
puts $report [format "%-28s %8d" "cells added" [llength $added]]
puts $report [format "%-28s %8d" "  registers" [llength $added_registers]]
puts $report [format "%-28s %8d" "cells removed" [llength $removed]]
puts $report [format "%-28s %8d" "released cells moved" $moved]
puts $report [format "%-28s %8d" "nets to route again" [dict size $touched_nets]]
puts $report "scan link                    [$best_source getName] -> [$best getName], chain $stitched_chain"
dict for {name count} $added_sinks {
  puts $report [format "%-28s %8d" "sinks added on $name" $count]
}
puts $report "removed cells"
foreach name [lsort $removed] { puts $report "  $name" }
close $report

set handle [open $report_dir/eco1_added.txt w]
foreach inst $added { puts $handle [$inst getName] }
close $handle

set handle [open $report_dir/eco1_scan_link.txt w]
puts $handle "[$best_source getName] [$best getName] [llength $order]"
close $handle

sched_save 8_eco1_patch
