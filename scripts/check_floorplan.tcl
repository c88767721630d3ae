# ------------------------------------------------------------------------------
# check_floorplan.tcl    Placed sched against floorplan and scan targets
# ------------------------------------------------------------------------------

set root_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(SCHED_BUILD)]} { set ::env(SCHED_BUILD) build/sched }
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 1 }
source $root_dir/flow/sched/setup.tcl

# Band of the floorplan utilization and tolerance of the outline ratio
set utilization_band 1.0
set ratio_tolerance  0.005
set channel_minimum  14.0

set failures 0

proc result {name passed figure} {
  global failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { incr failures }
  puts [format "%-4s  %-22s %s" $verdict $name $figure]
}

# A check that stops with an error fails with the error as its figure.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "cannot check: $message"
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }

if {[info exists ::env(CHECK_DEF)]} {
  sched_read_lefs
  read_def $::env(CHECK_DEF)
  set design $::env(CHECK_DEF)
} else {
  set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/5_place.odb"}]
  read_db $design
}
set floorplan_report [expr {[info exists ::env(CHECK_FLOORPLAN_REPORT)]
                            ? $::env(CHECK_FLOORPLAN_REPORT) : "$report_dir/floorplan.txt"}]
puts "design $design"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

check utilization {
  set handle [open $floorplan_report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^utilization_pct\s+([0-9.]+)\s*$} $text -> figure]} {
    error "no utilization_pct in $floorplan_report"
  }
  set target [expr {100.0 * $utilization}]
  result utilization [expr {abs($figure - $target) <= $utilization_band}] \
    "$figure% at the floorplan, band [expr {$target - $utilization_band}] to [expr {$target + $utilization_band}]%"
}

check outline {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {abs($ratio - $aspect_ratio) <= $ratio_tolerance * $aspect_ratio}] \
    "[microns [$die dx]] x [microns [$die dy]] um, ratio [format %.4f $ratio] against $aspect_ratio"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Halo: a placement blockage over every macro and its halo, and no cell inside
check keepouts {
  if {[llength $macros] == 0} { error "no macros" }
  set halo [expr {round($macro_halo * $dbu)}]
  set missing 0
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} { incr missing }
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
      set cell [$other getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        incr intruders
      }
    }
  }
  result keepouts [expr {$missing == 0 && $intruders == 0}] \
    "[llength $macros] macros, $missing without a ${macro_halo} um halo blockage, $intruders cells inside a halo"
}

# Side of the macro bounding box nearest to the centre of its signal pins
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { error "[$inst getName] has no signal pins" }
  set centre [expr {$sum / $count}]
  return [expr {$centre - [$box xMin] < [$box xMax] - $centre ? "west" : "east"}]
}

# Columns from west to east. In each pair the west column is MY and the east
# column R0, and the pin edges of both face the channel between them.
check macro_orientation {
  set columns [dict create]
  foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set column_x [lsort -integer [dict keys $columns]]
  if {[llength $column_x] != 4} { error "[llength $column_x] macro columns, 4 expected" }
  set wrong {}
  set index 0
  foreach x $column_x {
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    foreach inst [dict get $columns $x] {
      set orientation [$inst getOrient]
      set pin_side [macro_pin_side $inst]
      set facing [expr {$index % 2 == 0 ? "east" : "west"}]
      if {$orientation ne $expected || $pin_side ne $facing} {
        lappend wrong "[$inst getName] $orientation pins $pin_side"
      }
    }
    incr index
  }
  result macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {, }] : "west columns MY, east columns R0, pins face the channels"}]
  set macro_columns [lmap x $column_x { dict get $columns $x }]
}

check channel {
  set widths {}
  foreach {west east} $macro_columns {
    set west_edge [tcl::mathfunc::max {*}[lmap inst $west { [$inst getBBox] xMax }]]
    set east_edge [tcl::mathfunc::min {*}[lmap inst $east { [$inst getBBox] xMin }]]
    lappend widths [microns [expr {$east_edge - $west_edge}]]
  }
  set narrowest [tcl::mathfunc::min {*}$widths]
  result channel [expr {$narrowest >= $channel_minimum}] \
    "pin channels [join $widths { and }] um, at least $channel_minimum um"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {box} {
  global die
  set gaps [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side west
  dict for {name gap} $gaps {
    if {$gap < [dict get $gaps $side]} { set side $name }
  }
  return $side
}

check pin_sides {
  set array_west [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach side {west east north south} {
      foreach pattern [set pins_$side] {
        if {[string match $pattern $name]} { set expected $side }
      }
    }
    # The clock port is placed on its own, in the middle of the north edge.
    if {$name eq $clock_port} { set expected north }
    set box [$bterm getBBox]
    set side [pin_side $box]
    incr count
    if {$expected eq "" || $side ne $expected} {
      lappend wrong "$name on $side"
    } elseif {$side eq "south" && [$box xMax] > $array_west} {
      lappend wrong "$name east of the macro array"
    }
  }
  if {$count == 0} { error "no signal pins" }
  result pin_sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] of $count misplaced, first: [lindex $wrong 0]" : "$count pins on their stated edges"}]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Driver of a net, as an instance terminal or a port
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}

# Follow a net back through buffers and inverters to a flop output or a port
proc trace_back {net} {
  while 1 {
    set driver [net_driver $net]
    if {[string match *dbBTerm* $driver]} { return $driver }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return $driver }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "[$inst getName] has no input net" }
    set net [$input getNet]
  }
}

# Clock port of a flop, back through buffers, inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName] clock not traced" }
    set driver [trace_back [$iterm getNet]]
    if {[string match *dbBTerm* $driver]} { return [$driver getName] }
    set iterm [[$driver getInst] findITerm CLK]
  }
  error "[$inst getName] clock not traced"
}

# Port of a bus bit, named plain or with escaped brackets
proc find_port {bus bit} {
  global block
  foreach name [list "$bus\[$bit\]" "$bus\\\[$bit\\\]"] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} { return $bterm }
  }
  error "no port $bus\[$bit\]"
}

check scan_chains {
  set lengths {}
  set wrong {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set output [find_port scan_out $chain]
    set expected_clock [expr {$chain == $scan_chain_cfg ? "clk_cfg" : "clk"}]
    set length 0
    set driver [trace_back [$output getNet]]
    while {![string match *dbBTerm* $driver]} {
      set inst [$driver getInst]
      if {![string match SDFH* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
        error "chain $chain reaches [$inst getName]/[[$driver getMTerm] getName]"
      }
      incr length
      if {[clock_port $inst] ne $expected_clock} {
        lappend wrong "chain $chain holds [$inst getName] on [clock_port $inst]"
      }
      set driver [trace_back [[$inst findITerm SI] getNet]]
    }
    if {$driver ne [find_port scan_in $chain]} {
      lappend wrong "chain $chain starts at [$driver getName]"
    }
    if {$length == 0} { lappend wrong "chain $chain is empty" }
    lappend lengths $length
  }
  result scan_chains [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [lindex $wrong 0] : "$scan_chains chains, chain $scan_chain_cfg on clk_cfg, lengths [join $lengths /]"}]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

proc layer_range {range} {
  if {![regexp {^M(\d)-M(\d)$} $range -> low high]} { error "layer range $range not understood" }
  return [list $low $high]
}

check routing_layers {
  lassign [layer_range $signal_layers] signal_low signal_high
  lassign [layer_range $clock_layers] clock_low clock_high
  result routing_layers [expr {$signal_low >= 1 && $signal_high == 7 && $clock_low == 5 && $clock_high == 7}] \
    "signal $signal_layers within M1-M7, clock $clock_layers against M5-M7"
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
