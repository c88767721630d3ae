# ------------------------------------------------------------------------------
# rule_reports.tcl    Product rule reports on the routed layout
# ------------------------------------------------------------------------------

set root_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(SCHED_BUILD)]} { set ::env(SCHED_BUILD) build/sched }
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 4 }
source $root_dir/flow/sched/setup.tcl
source $root_dir/flow/rules.tcl

set design     [expr {[info exists ::env(RULE_DB)] ? $::env(RULE_DB) : "$build_dir/9_final.odb"}]
set output_dir [expr {[info exists ::env(RULE_REPORT_DIR)] ? $::env(RULE_REPORT_DIR) : $report_dir}]
file mkdir $output_dir

# Rule values. The clock range is the rule's own, not the flow's routing
# setting, so a change of that setting cannot loosen the report.
set clock_low        5
set clock_high       7
set pin_access_bound 1.0
set slvt_limit_pct   28.0
set clock_ports      {clk clk_cfg}

set figures {reserved_tracks clock_layers padding slvt_share}
set failures 0
set open_reports [dict create]

# ------------------------------------------------------------------------------
# Verdicts and report files
# ------------------------------------------------------------------------------

# Each figure has its own report file, which ends with the verdict line.
proc report_file {name} {
  global output_dir open_reports design
  set handle [open $output_dir/rule_$name.txt w]
  dict set open_reports $name $handle
  puts $handle "design $design"
  return $handle
}

proc result {name passed figure} {
  global failures open_reports
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { incr failures }
  set line [format "%-4s  %-16s %s" $verdict $name $figure]
  puts $line
  if {![dict exists $open_reports $name]} { report_file $name }
  set handle [dict get $open_reports $name]
  puts $handle ""
  puts $handle $line
  close $handle
  dict unset open_reports $name
}

# A figure that stops with an error fails with the error as its figure.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "cannot check: $message"
  }
}

# Text wrapped to 80 columns
proc describe {handle text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length $line] + [string length $word] >= 80} {
      puts $handle $line
      set line ""
    }
    set line [expr {$line eq "" ? $word : "$line $word"}]
  }
  puts $handle $line
  puts $handle ""
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_microns {x0 y0 x1 y1} {
  return "([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {![file isfile $design]} {
  set read_error "no database $design"
} elseif {[catch {read_db $design} message]} {
  set read_error "$design not read: $message"
}
if {[info exists read_error]} {
  foreach name $figures { result $name 0 "cannot check: $read_error" }
  puts "rule reports: $failures failed"
  exit 1
}
puts "design $design"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Routed wires
# ------------------------------------------------------------------------------

set opcode_names [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcode_names [set ::odb::dbWireDecoder_$name] $name
}
set decoder   [odb::dbWireDecoder]
set via_boxes [dict create]

# Boxes of a via relative to its origin, as layer x0 y0 x1 y1
proc via_shapes {via} {
  global via_boxes
  if {![dict exists $via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict set via_boxes $via $boxes
  }
  return [dict get $via_boxes $via]
}

# The Tcl binding of dbWireDecoder getRect has no output arguments, so the four
# deltas of a patch (DEF RECT) are read as the wire data words from the patch
# opcode on (opcode 14 in the low five bits of odb's wire encoding). Each
# decoded patch takes the next such offset, and all must be used.
proc patch_offsets {wire} {
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} { lappend offsets $index }
  }
  return $offsets
}

# Half width of a wire, from the non-default rule when one is active
proc half_width {layer rule} {
  if {$rule ne ""} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} { return [expr {[$layer_rule getWidth] / 2}] }
  }
  return [expr {[$layer getWidth] / 2}]
}

# Shapes of the routed wire of a net as {layer kind x0 y0 x1 y1 length} lists,
# where kind is segment, patch or via, and a via gives one shape per box. A
# segment reaches half its width past each end unless the point gives its own
# extension. An opcode not handled here stops the report, so that no shape is
# left out unseen.
proc wire_shapes {net} {
  global decoder opcode_names
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set layer ""
  set rule ""
  set point {}
  set point_ext ""
  $decoder begin $wire
  while 1 {
    set opcode [$decoder next]
    if {![dict exists $opcode_names $opcode]} {
      error "net [$net getName]: unknown wire opcode $opcode"
    }
    switch [dict get $opcode_names $opcode] {
      PATH - JUNCTION - SHORT {
        set layer [$decoder getLayer]
        set rule ""
        set half [half_width $layer $rule]
        set point {}
        set point_ext ""
      }
      RULE {
        set layer_rule [$decoder getRule]
        set rule [$layer_rule getNonDefaultRule]
        if {$rule eq "NULL"} { set rule "" }
        set half [expr {[$layer_rule getWidth] / 2}]
      }
      POINT - POINT_EXT {
        if {$layer eq ""} { error "net [$net getName]: point before any path" }
        if {$opcode == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext ""
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $point] == 2 && ($x != [lindex $point 0] || $y != [lindex $point 1])} {
          lassign $point px py
          set start [expr {$point_ext eq "" ? $half : $point_ext}]
          set end   [expr {$ext eq "" ? $half : $ext}]
          if {$x == $px} {
            set low  [expr {$y > $py ? $py - $start : $y - $end}]
            set high [expr {$y > $py ? $y + $end : $py + $start}]
            lappend shapes [list [$layer getName] segment \
              [expr {$x - $half}] $low [expr {$x + $half}] $high [expr {abs($y - $py)}]]
          } elseif {$y == $py} {
            set low  [expr {$x > $px ? $px - $start : $x - $end}]
            set high [expr {$x > $px ? $x + $end : $px + $start}]
            lappend shapes [list [$layer getName] segment \
              $low [expr {$y - $half}] $high [expr {$y + $half}] [expr {abs($x - $px)}]]
          } else {
            error "net [$net getName]: diagonal segment ($px $py) to ($x $y)"
          }
        }
        set point [list $x $y]
        set point_ext $ext
      }
      VIA - TECH_VIA {
        if {$opcode == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        if {[llength $point] != 2} { error "net [$net getName]: via [$via getName] without a point" }
        lassign $point px py
        foreach {name x0 y0 x1 y1} [via_shapes $via] {
          lappend shapes [list $name via [expr {$px + $x0}] [expr {$py + $y0}] \
            [expr {$px + $x1}] [expr {$py + $y1}] 0]
        }
        set bottom [[$via getBottomLayer] getName]
        set top    [[$via getTopLayer] getName]
        if {[$layer getName] eq $bottom} {
          set layer [$via getTopLayer]
        } elseif {[$layer getName] eq $top} {
          set layer [$via getBottomLayer]
        } else {
          error "net [$net getName]: via [$via getName] does not land on [$layer getName]"
        }
        set half [half_width $layer $rule]
        set point_ext ""
      }
      RECT {
        if {[llength $point] != 2} { error "net [$net getName]: patch without a point" }
        if {![info exists patches]} { set patches [patch_offsets $wire] }
        if {[llength $patches] == 0} { error "net [$net getName]: patch not found in the wire data" }
        set patches [lassign $patches offset]
        lassign $point px py
        lassign [lmap index {0 1 2 3} { $wire getData [expr {$offset + $index}] }] x0 y0 x1 y1
        lappend shapes [list [$layer getName] patch \
          [expr {$px + min($x0, $x1)}] [expr {$py + min($y0, $y1)}] \
          [expr {$px + max($x0, $x1)}] [expr {$py + max($y0, $y1)}] 0]
      }
      ITERM - BTERM {}
      END_DECODE {
        if {[info exists patches] && [llength $patches] > 0} {
          error "net [$net getName]: [llength $patches] patches in the wire data not decoded"
        }
        break
      }
      default {
        error "net [$net getName]: wire opcode [dict get $opcode_names $opcode] not handled"
      }
    }
  }
  return $shapes
}

# Shapes of the special wires of a net on the given layers, in the same form
proc special_shapes {net layers} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $layers} {
          lappend shapes [list $layer segment [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      if {[[$via getBottomLayer] getName] ni $layers && [[$via getTopLayer] getName] ni $layers} continue
      lassign [$sbox getViaXY] x y
      foreach {layer x0 y0 x1 y1} [via_shapes $via] {
        if {$layer in $layers} {
          lappend shapes [list $layer via [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] 0]
        }
      }
    }
  }
  return $shapes
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

proc clock_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]
}

# Flop, latch and clock-gate clock pins have LEF use CLOCK. Any macro pin on a
# clock net is taken as a clock pin.
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 1 }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}]
}

# Nets reached from the clock ports through buffers, inverters and clock-gate
# CLK pins, with every net of signal type CLOCK, by name
proc clock_nets {} {
  global block clock_ports
  set nets [dict create]
  set queue {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
    lappend queue [$bterm getNet]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend queue $net }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![clock_cell $master]} continue
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $nets
}

# ------------------------------------------------------------------------------
# Wires of every net
# ------------------------------------------------------------------------------

# Every wire is decoded once. Clock nets keep all their shapes, other nets
# only those on the reserved layers.
set routed_nets 0
set signal_nets 0
set net_shapes [dict create]
set wire_error ""

if {[catch {
  set clock_set [clock_nets]
  set reserved_pattern "^([join $reserved_layers |]) "
  foreach net [$block getNets] {
    set name [$net getName]
    set special [$net isSpecial]
    set shapes [wire_shapes $net]
    if {!$special && [$net getSigType] in {SIGNAL CLOCK}} {
      incr signal_nets
      if {[llength $shapes] > 0} { incr routed_nets }
    }
    if {$special} { lappend shapes {*}[special_shapes $net $reserved_layers] }
    if {![dict exists $clock_set $name]} {
      set shapes [lsearch -all -inline -regexp $shapes $reserved_pattern]
    }
    dict set net_shapes $name [list $special $shapes]
  }
} message]} {
  set wire_error "wires not read: $message"
}
puts "routed signal and clock nets: $routed_nets of $signal_nets"

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

# Reserved tracks from the kit's track pattern with the rule script's period
# and index, as {axis origin step count reach} in database units. Reach is the
# half width plus the minimum spacing of the layer.
proc reserved_tracks {} {
  global platform_dir block tech dbu reserved_layers reserved_period reserved_index
  set kit_file $platform_dir/openRoad/make_tracks.tcl
  set handle [open $kit_file]
  set lines [split [read $handle] \n]
  close $handle
  set die [$block getDieArea]
  set table [dict create]
  foreach line $lines {
    if {![regexp {^\s*make_tracks\s+(\S+)\s+(.*)$} $line -> name options]} continue
    if {$name ni $reserved_layers} continue
    array unset option
    array set option $options
    set layer  [$tech findLayer $name]
    set axis   [expr {[$layer getDirection] eq "VERTICAL" ? "x" : "y"}]
    set low    [expr {$axis eq "x" ? [$die xMin] : [$die yMin]}]
    set span   [expr {$axis eq "x" ? [$die dx] : [$die dy]}]
    set offset [expr {round($option(-${axis}_offset) * $dbu)}]
    set pitch  [expr {round($option(-${axis}_pitch) * $dbu)}]
    set count  [expr {($span - $offset) / $pitch + 1}]
    dict set table $name [list $axis \
      [expr {$low + $offset + $reserved_index * $pitch}] \
      [expr {$pitch * $reserved_period}] \
      [expr {($count - $reserved_index + $reserved_period - 1) / $reserved_period}] \
      [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
  }
  foreach name $reserved_layers {
    if {![dict exists $table $name]} { error "$kit_file has no tracks for $name" }
  }
  return $table
}

# First reserved track within reach of a box, or an empty string
proc track_hit {track box} {
  lassign $track axis origin step count reach
  lassign $box x0 y0 x1 y1
  if {$axis eq "y"} { set low $y0 ; set high $y1 } else { set low $x0 ; set high $x1 }
  set first [expr {max(0, int(floor(double($low - $reach - $origin) / $step)) + 1)}]
  set position [expr {$origin + $first * $step}]
  if {$first < $count && $position - $reach < $high} { return $position }
  return ""
}

check reserved_tracks {
  set report [report_file reserved_tracks]
  if {$wire_error ne ""} { error $wire_error }
  set tracks [reserved_tracks]

  describe $report "Counted: every segment, patch and via box of the routed wires\
    on [join $reserved_layers { and }], of block nets, and of special (supply) nets\
    apart. The reserved tracks are track $reserved_index of every $reserved_period\
    preferred-direction tracks of the kit's track pattern. A shape misses when it\
    comes within the layer's minimum spacing of a minimum-width wire on a reserved\
    track."
  puts $report [format "%-6s %-5s %10s %8s %6s %9s" layer axis origin_um step_um count reach_um]
  dict for {name track} $tracks {
    lassign $track axis origin step count reach
    puts $report [format "%-6s %-5s %10s %8s %6d %9s" $name $axis [microns $origin] [microns $step] $count [microns $reach]]
  }
  puts $report ""

  # Database track grid
  set grid_hits 0
  dict for {name track} $tracks {
    lassign $track axis origin step count reach
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$grid eq "NULL"} { error "no track grid for $name" }
    set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    foreach coordinate $coordinates {
      set index [expr {$coordinate - $origin}]
      if {$index >= 0 && $index % $step == 0 && $index / $step < $count} { incr grid_hits }
    }
    puts $report "$name track grid: [llength $coordinates] preferred-direction tracks"
  }
  puts $report "reserved tracks left in the database track grid: $grid_hits"
  puts $report "routed signal and clock nets: $routed_nets of $signal_nets"
  puts $report ""

  # Shapes against the tracks
  set counts [dict create]
  set misses {}
  dict for {name entry} $net_shapes {
    lassign $entry special shapes
    set owner [expr {$special ? "supply" : "block"}]
    foreach shape $shapes {
      lassign $shape layer kind x0 y0 x1 y1
      if {![dict exists $tracks $layer]} continue
      set group [expr {$kind eq "via" ? "via" : "wire"}]
      dict incr counts "$owner $layer $group checked"
      set hit [track_hit [dict get $tracks $layer] [list $x0 $y0 $x1 $y1]]
      if {$hit ne ""} {
        dict incr counts "$owner $layer $group missed"
        lappend misses [format "%-7s %-44s %-4s %-8s %-40s %s" $owner $name $layer $kind \
          [box_microns $x0 $y0 $x1 $y1] [microns $hit]]
      }
    }
  }

  puts $report [format "%-7s %-6s %-6s %9s %7s" owner layer shapes checked missed]
  set summary {}
  set total 0
  foreach owner {block supply} {
    foreach layer $reserved_layers {
      set layer_checked 0
      set layer_missed 0
      foreach group {wire via} {
        set checked 0
        set missed 0
        if {[dict exists $counts "$owner $layer $group checked"]} { set checked [dict get $counts "$owner $layer $group checked"] }
        if {[dict exists $counts "$owner $layer $group missed"]} { set missed [dict get $counts "$owner $layer $group missed"] }
        puts $report [format "%-7s %-6s %-6s %9d %7d" $owner $layer $group $checked $missed]
        incr layer_checked $checked
        incr layer_missed $missed
      }
      incr total $layer_missed
      lappend summary "$owner $layer $layer_missed/$layer_checked"
    }
  }
  puts $report ""
  puts $report "misses: [llength $misses]"
  if {[llength $misses] > 0} {
    puts $report [format "%-7s %-44s %-4s %-8s %-40s %s" owner net layer kind box_um track_um]
    foreach line [lsort $misses] { puts $report $line }
  }

  set figure "missed/checked [join $summary {, }], misses $total"
  if {$routed_nets == 0} {
    result reserved_tracks 0 "no routed signal net in the database, $figure"
  } elseif {$grid_hits > 0} {
    result reserved_tracks 0 "$grid_hits reserved tracks left in the track grid, $figure"
  } else {
    result reserved_tracks [expr {$total == 0}] $figure
  }
}

# ------------------------------------------------------------------------------
# Clock layers
# ------------------------------------------------------------------------------

proc tally {name layer key value} {
  upvar 1 $name table
  dict set table $layer $key [expr {[dict get $table $layer $key] + $value}]
}

# A box that lies wholly inside one of a list of boxes
proc inside {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach outer $boxes {
    lassign $outer ox0 oy0 ox1 oy1
    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} { return 1 }
  }
  return 0
}

proc grown {box margin} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Sums per layer of a clock net's shapes (routed, access and missed length,
# shapes and misses), with one line for each miss
proc clock_layer_sums {net} {
  global tech net_shapes clock_low clock_high pin_access_bound dbu
  set bound [expr {round($pin_access_bound * $dbu)}]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[clock_cell [[$iterm getInst] getMaster]]} { lappend pins [grown [$iterm getBBox] $bound] }
  }
  set ports [lmap bterm [$net getBTerms] { grown [$bterm getBBox] $bound }]

  set layers [dict create]
  set lines {}
  foreach shape [lindex [dict get $net_shapes [$net getName]] 1] {
    lassign $shape layer kind x0 y0 x1 y1 length
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] ne "ROUTING"} continue
    set level [$tech_layer getRoutingLevel]
    if {![dict exists $layers $layer]} {
      dict set layers $layer [dict create routed 0 access 0 missed 0 shapes 0 misses 0]
    }
    tally layers $layer shapes 1
    tally layers $layer routed $length
    if {$level >= $clock_low && $level <= $clock_high} continue
    if {$level < $clock_low && [inside [list $x0 $y0 $x1 $y1] $pins]} {
      tally layers $layer access $length
      continue
    }
    tally layers $layer misses 1
    tally layers $layer missed $length
    set note [expr {[inside [list $x0 $y0 $x1 $y1] $ports] ? "at a port" : ""}]
    lappend lines [format "%-44s %-4s %-8s %-40s %s" [$net getName] $layer $kind \
      [box_microns $x0 $y0 $x1 $y1] $note]
  }
  return [list $layers $lines]
}

proc layer_table {handle net layers} {
  foreach layer [lsort -dictionary [dict keys $layers]] {
    set sums [dict get $layers $layer]
    puts $handle [format "%-44s %-4s %10s %10s %10s %6d %6d" [$net getName] $layer \
      [microns [dict get $sums routed]] [microns [dict get $sums access]] \
      [microns [dict get $sums missed]] [dict get $sums shapes] [dict get $sums misses]]
  }
}

check clock_layers {
  set report [report_file clock_layers]
  if {$wire_error ne ""} { error $wire_error }

  describe $report "Counted: every segment, patch and via box of the routed wires\
    of the clock nets above the leaf level. Clock nets are traced from\
    [join $clock_ports { and }] through buffers, inverters and clock gates, and\
    every net of signal type CLOCK is added. A clock net is above the leaf level\
    when it drives a buffer, inverter or clock gate.\
    Shapes on M$clock_low to M$clock_high pass. Shapes on M1 to M[expr {$clock_low - 1}]\
    that lie wholly within $pin_access_bound um of a pin of a buffer, inverter or\
    clock gate on the net are pin access, where a pin is the bounding box of its\
    shapes. Every other shape misses, at a block port too. Lengths are centreline\
    lengths, and vias count as shapes without length."

  # Leaf and above-leaf nets
  set above {}
  set leaf 0
  set leaf_driving {}
  set other_pins 0
  dict for {name net} $clock_set {
    set register_pins 0
    set drives_cell 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [clock_cell [[$iterm getInst] getMaster]]
      if {$cell} { set drives_cell 1 }
      if {[register_clock_pin $iterm]} {
        incr register_pins
      } elseif {!$cell} {
        incr other_pins
      }
    }
    if {$drives_cell} {
      lappend above $net
      if {$register_pins > 0} { lappend leaf_driving $net }
    } else {
      incr leaf
    }
  }
  puts $report "clock nets: [dict size $clock_set], above the leaf level: [llength $above], leaf: $leaf"
  puts $report "clock net inputs other than clock cells and register clock pins: $other_pins"
  puts $report "routed signal and clock nets: $routed_nets of $signal_nets"
  puts $report ""

  # Nets above the leaf level
  set header [format "%-44s %-4s %10s %10s %10s %6s %6s" net layer routed_um access_um missed_um shapes missed]
  puts $report $header
  set unrouted {}
  set missed_shapes 0
  set missed_length 0
  set access_length 0
  set miss_lines {}
  foreach net $above {
    if {[llength [lindex [dict get $net_shapes [$net getName]] 1]] == 0} {
      lappend unrouted [$net getName]
      continue
    }
    lassign [clock_layer_sums $net] layers lines
    layer_table $report $net $layers
    dict for {layer sums} $layers {
      incr missed_shapes [dict get $sums misses]
      incr missed_length [dict get $sums missed]
      incr access_length [dict get $sums access]
    }
    lappend miss_lines {*}$lines
  }
  puts $report ""
  puts $report "nets above the leaf level without a routed wire: [llength $unrouted]"
  foreach name [lsort $unrouted] { puts $report "  $name" }
  puts $report ""

  puts $report "nets above the leaf level that also reach register clock pins: [llength $leaf_driving]"
  foreach net $leaf_driving { puts $report "  [$net getName]" }
  puts $report ""

  puts $report "misses: $missed_shapes"
  if {$missed_shapes > 0} {
    puts $report [format "%-44s %-4s %-8s %-40s %s" net layer kind box_um note]
    foreach line $miss_lines { puts $report $line }
  }

  set figure "[llength $above] nets above the leaf level, $leaf leaf nets,\
    [microns $access_length] um pin access, misses $missed_shapes ([microns $missed_length] um)"
  if {$routed_nets == 0} {
    result clock_layers 0 "no routed signal net in the database, $figure"
  } elseif {[llength $above] == 0} {
    result clock_layers 0 "no clock net above the leaf level, $figure"
  } elseif {[llength $unrouted] > 0} {
    result clock_layers 0 "[llength $unrouted] nets above the leaf level not routed, $figure"
  } else {
    result clock_layers [expr {$missed_shapes == 0}] $figure
  }
}

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# Fill and decap cells (LEF class CORE SPACER) go into free sites after
# placement, so they count as free space. Taps and every other standard cell
# occupy their sites.
check padding {
  set report [report_file padding]
  set listed [rules_padding_masters]
  if {[llength $listed] == 0} { error "no masters with $padding_min_pins or more signal pins" }
  set listed_set [dict create]
  foreach name $listed { dict set listed_set $name 1 }

  describe $report "Counted: every instance of a standard-cell master with\
    $padding_min_pins or more signal pins (clock pins counted, supply pins not),\
    as the rule script lists them. Macros are not listed. An instance misses when\
    another standard cell lies within one site width of its left or right edge in\
    its row. Fill and decap cells (class CORE SPACER) count as free space, and taps\
    and all other standard cells as occupied. Unplaced instances miss."

  # Rows by their lower edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  if {[dict size $rows] == 0} { error "no rows" }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Occupied spans per row
  set occupants [dict create]
  set classes [dict create]
  set instances [dict create]
  set macros 0
  set spacers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macros ; continue }
    if {[$master getType] eq "CORE_SPACER"} { incr spacers ; continue }
    set name [$master getName]
    if {[dict exists $listed_set $name]} {
      dict incr instances $name
      dict set classes $name [$master getType]
    }
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupants $y [list [$box xMin] [$box xMax] $inst]
    }
  }

  puts $report "listed masters with instances:"
  puts $report [format "  %-28s %-14s %9s" master class instances]
  set listed_count 0
  foreach name [lsort [dict keys $instances]] {
    puts $report [format "  %-28s %-14s %9d" $name [dict get $classes $name] [dict get $instances $name]]
    incr listed_count [dict get $instances $name]
  }
  puts $report "listed masters without instances: [expr {[llength $listed] - [dict size $instances]}]"
  puts $report "macros not listed: $macros, fill and decap cells taken as free space: $spacers"
  puts $report ""

  # Neighbours in the row
  set misses {}
  set checked 0
  dict for {y cells} $occupants {
    set cells [lsort -integer -index 0 $cells]
    set last [expr {[llength $cells] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      lassign [lindex $cells $index] x0 x1 inst
      if {![dict exists $listed_set [[$inst getMaster] getName]]} continue
      if {[[$inst getBBox] yMin] != $y} continue
      incr checked
      set site ""
      if {[dict exists $rows $y]} {
        foreach segment [dict get $rows $y] {
          lassign $segment row_x0 row_x1 width
          if {$x0 >= $row_x0 && $x1 <= $row_x1} { set site $width }
        }
      }
      set sides {}
      if {$site eq ""} {
        lappend sides "not on a row"
      } else {
        if {$index > 0} {
          lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left
          if {$x0 - $left_x1 < $site} { lappend sides "left [$left getName]" }
        }
        if {$index < $last} {
          lassign [lindex $cells [expr {$index + 1}]] right_x0 right_x1 right
          if {$right_x0 - $x1 < $site} { lappend sides "right [$right getName]" }
        }
      }
      if {[llength $sides] > 0} {
        lappend misses [format "%-48s %-28s %-24s %s" [$inst getName] [[$inst getMaster] getName] \
          "([microns $x0] [microns $y])" [join $sides {, }]]
      }
    }
  }
  set unplaced [expr {$listed_count - $checked}]
  puts $report "listed instances: $listed_count, placed and checked: $checked, not placed: $unplaced"
  puts $report ""
  puts $report "misses: [llength $misses]"
  if {[llength $misses] > 0} {
    puts $report [format "%-48s %-28s %-24s %s" instance master origin_um "neighbour within one site"]
    foreach line $misses { puts $report $line }
  }

  set total [expr {[llength $misses] + $unplaced}]
  set figure "$listed_count instances of [dict size $instances] masters, misses $total"
  if {$checked == 0} {
    result padding 0 "no placed instance of a listed master, $figure"
  } else {
    result padding [expr {$total == 0}] $figure
  }
}

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# Taps, fill and decap cells hold no logic and would dilute the share, so they
# are left out of the total.
check slvt_share {
  set report [report_file slvt_share]
  describe $report "Counted: standard-cell instances by threshold flavour, from\
    the suffix of the master name (_SL for SLVT). The total leaves out macros,\
    taps (class CORE WELLTAP) and fill and decap cells (class CORE SPACER)."

  set flavours [dict create]
  set excluded [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP}} {
      dict incr excluded $type
      continue
    }
    if {![regexp {_([A-Z]+)$} [$master getName] -> suffix]} {
      error "master [$master getName] has no threshold suffix"
    }
    dict incr flavours $suffix
  }

  set total 0
  puts $report [format "%-8s %9s" flavour cells]
  dict for {suffix count} $flavours {
    puts $report [format "%-8s %9d" $suffix $count]
    incr total $count
  }
  puts $report "left out: [join [lmap {type count} $excluded { list $type $count }] {, }]"
  if {$total == 0} { error "no standard cells" }

  set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
  set share [expr {100.0 * $slvt / $total}]
  result slvt_share [expr {$share <= $slvt_limit_pct}] \
    "SLVT $slvt of $total cells ([format %.2f $share]%), limit [format %g $slvt_limit_pct]%"
}

puts "rule reports in $output_dir: $failures failed"
exit [expr {$failures > 0}]
