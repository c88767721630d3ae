# ------------------------------------------------------------------------------
# clock_route.tcl    Clock nets above the leaf level rerouted on M5 to M7
# ------------------------------------------------------------------------------

# The clock above the leaf level is routed on M5 to M7, with M1 to M4 used only
# for pin access within 1 um of a clock cell's pin. The global router keeps
# those nets on M5 to M7, but the detailed router takes one layer range for
# every net and joins two clock cells that stand a micron or two apart on M2
# to M4 (run R6: 22 of 36 such segments, 0.97 to 2.50 um long, between sibling
# buffers or a clock gate and its first buffer).
#
# This stage reroutes each clock net above the leaf level that has a wire on
# M1 to M4 away from its pins, in the routed database of the ECO stage, in
# rounds. In each round:
#   1. every other net is made special for the session, with its wire's
#      shapes as special wiring, so that the router keeps them as fixed
#      shapes and routes only the chosen nets, and its route guides are set
#      aside;
#   2. at the pins listed in clock_route_crowded.txt, the other nets with
#      wires on M1 to M4 within free_margin of the pin are freed: their wires
#      are taken away for the first routing and routed again, around the new
#      clock wires, in a second one;
#   3. temporary obstructions cover M2 to M4 around the chosen nets, with a
#      window around each of their pins (the pin's box grown by
#      window_margin, less than the 1 um bound), and windows of two pins of
#      one net are cut apart, so that the router can join two pins only
#      over M5 to M7;
#   4. the chosen nets' wires are destroyed and the detailed router routes
#      them again, to zero violations, or the stage fails; then, in a process
#      of its own, with the obstructions gone and every other net held, it
#      routes the freed nets, to zero violations, or the stage fails;
#   5. obstructions, special wiring, flags and guides are taken back, every
#      held net gets back a copy of its wire made before routing, and each is
#      compared with its state before the round.
# A window of one net can open another net's obstructions where the two
# stand close (run R7: a 0.10 um jog on M4 of a net through the window of a
# neighbouring net's pin, 3 um from its own pins), so the nets that still
# have wires off M5 to M7 after a round are routed again alone in the next,
# up to max_rounds rounds.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl
source [file join [file dirname [info script]] clock_cells.tcl]

# One step of the stage in each OpenROAD process (clock_route.sh), since
# the detailed router reads the design only at its first call in a session
# (run R8's first clock stage: the second call found the freed nets still
# special and stopped with DRT-0218 on each). CLOCK_ROUTE_STEP is
#   route  choose the nets off M5 to M7 and route them, with the nets at
#          the listed crowded pins freed (left unrouted, listed in
#          clock_route_freed.txt); with none chosen, or in the round after
#          max_rounds, save 8_clock instead
#   freed  route the freed nets of the step before, with every other net held
# CLOCK_ROUTE_IN and CLOCK_ROUTE_OUT name the databases read and written,
# CLOCK_ROUTE_ROUND the round. The step writes its outcome to
# clock_route_status.txt: done, or the number of freed nets.
set step      $::env(CLOCK_ROUTE_STEP)
set round     $::env(CLOCK_ROUTE_ROUND)
set max_rounds 3
sched_load $::env(CLOCK_ROUTE_IN)
rules_routing_layers
set ::clock_tree_built 1
sched_read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Pin access bound of the rule, the window kept open around each pin for the
# router (less than the bound by more than a wire's width and spacing), and
# the clear strip left between two windows of one net
set access_bound  [expr {round(1.00 * $dbu)}]
set window_margin [expr {round(0.85 * $dbu)}]
set window_gap    [expr {round(0.04 * $dbu)}]
set pin_clearance [expr {round(0.12 * $dbu)}]
# Obstructions reach this far past the box of a chosen net's pins
set region_margin [expr {round(2.0 * $dbu)}]
set low_layers    {M2 M3 M4}
set clock_low     5
# Nets with a wire on M1 to M4 this close to a pin listed in
# clock_route_crowded.txt are freed (the reach of a via stack from the pin up
# to M5, with its spacing)
set free_margin   [expr {round(0.40 * $dbu)}]

# ==============================================================================
# Nets above the leaf level and their pins
# ==============================================================================

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc rect_box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Nets that drive a clock cell, name -> net
set upper [dict create]
dict for {name net} [sched_clock_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [sched_clock_cell [[$iterm getInst] getMaster]]} {
      dict set upper $name $net
      break
    }
  }
}
puts "clock nets above the leaf level: [dict size $upper]"

# Pin boxes of a net: every instance pin and port, as {x0 y0 x1 y1 clock_cell}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set cell [sched_clock_cell [[$iterm getInst] getMaster]]
    lappend pins [concat [rect_box [$iterm getBBox]] $cell]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [concat [rect_box [$bterm getBBox]] 0]
  }
  return $pins
}

# ==============================================================================
# Wires off M5 to M7 away from the pins
# ==============================================================================

set decoder [odb::dbWireDecoder]

# Shapes of a net's wire on M1 to M4 that do not lie wholly within the pin
# access bound of one clock cell pin of the net, as the rule report reads
# them: a segment reaches half its width (or its given extension) past each
# end and half its width to each side, and a via counts with each of its
# boxes on a routing layer below M5. Returns a list of {layer kind ...}
# descriptions, empty when the net keeps to the rule as far as this reading
# goes; the rule report is the judge.
proc inside_one {box bounds} {
  lassign $box x0 y0 x1 y1
  foreach b $bounds {
    lassign $b bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { return 1 }
  }
  return 0
}

proc via_low_boxes {via} {
  global clock_low via_boxes_cache
  set name [$via getName]
  if {![info exists via_boxes_cache($name)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $clock_low} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set via_boxes_cache($name) $boxes
  }
  return $via_boxes_cache($name)
}

proc stray_points {net} {
  global decoder access_bound clock_low
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set bounds {}
  foreach pin [net_pins $net] {
    if {[lindex $pin 4]} { lappend bounds [grown [lrange $pin 0 3] $access_bound] }
  }
  set strays {}
  set layer ""
  set half 0
  set point {}
  set point_ext ""
  $decoder begin $wire
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION \
        || $opcode == $::odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set point {}
      set point_ext ""
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set ext ""
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {[llength $point] == 2 && [$layer getRoutingLevel] < $clock_low} {
        lassign $point px py
        set reach [expr {max($half, $ext eq "" ? 0 : $ext, $point_ext eq "" ? 0 : $point_ext)}]
        set box [list [expr {min($x, $px) - $reach}] [expr {min($y, $py) - $reach}] \
                      [expr {max($x, $px) + $reach}] [expr {max($y, $py) + $reach}]]
        if {![inside_one $box $bounds]} { lappend strays [list [$layer getName] segment $px $py $x $y] }
      }
      set point [list $x $y]
      set point_ext $ext
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      set top    [$via getTopLayer]
      if {[llength $point] == 2} {
        lassign $point x y
        foreach box [via_low_boxes $via] {
          lassign $box x0 y0 x1 y1
          if {![inside_one [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] $bounds]} {
            lappend strays [list [$via getName] via $x $y]
            break
          }
        }
      }
      set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
      set half [expr {[$layer getWidth] / 2}]
      set point_ext ""
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      # A patch counts as a stray whenever it lies below M5 outside every
      # bound at its anchor point (its size is not read here)
      if {[llength $point] == 2 && [$layer getRoutingLevel] < $clock_low} {
        lassign $point x y
        if {![inside_one [list $x $y $x $y] $bounds]} { lappend strays [list [$layer getName] patch $x $y] }
      }
    }
  }
  return $strays
}

# Pins at which neighbouring nets are freed (clock_route_crowded.txt, one
# instance/pin a line, # starts a comment), as pin name -> {net name, box}.
# A name that matches no clock cell's pin on a clock net above the leaf level
# stops the stage.
set crowded [dict create]
set plain_pins [dict create]
dict for {name net} $upper {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![sched_clock_cell [$inst getMaster]]} continue
    set plain [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    dict set plain_pins $plain [list $name [rect_box [$iterm getBBox]]]
  }
}
set handle [open [file join [file dirname [info script]] clock_route_crowded.txt]]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![dict exists $plain_pins $line]} { error "clock_route_crowded.txt: $line is no clock cell's pin on a clock net above the leaf level" }
  dict set crowded $line [dict get $plain_pins $line]
}
close $handle
puts "pins at which neighbouring nets are freed: [dict size $crowded]"

proc chosen_nets {} {
  global upper
  set chosen [dict create]
  dict for {name net} $upper {
    set strays [stray_points $net]
    if {[llength $strays] > 0} { dict set chosen $name $strays }
  }
  return $chosen
}

set report [open $report_dir/clock_route.txt a]
set status_file $build_dir/clock_route_status.txt
set freed_file  $build_dir/clock_route_freed.txt
file delete -force $status_file

# ==============================================================================
# Wires of the other nets, for the comparison at the end
# ==============================================================================

# Signature of a net's wire as geometry: its segments (layer, ends and end
# extensions), vias and patches, sorted, with their count and a CRC-32 of the
# sorted list, so that a wire written again in another encoding of the same
# shapes would still compare equal.
proc wire_signature {net} {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "none" }
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} { lappend patches $index }
  }
  set items {}
  set layer ""
  set rule ""
  set point {}
  set ext ""
  $decoder begin $wire
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION \
        || $opcode == $::odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set rule ""
      set point {}
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set ndr [[$decoder getRule] getNonDefaultRule]
      set rule [expr {$ndr eq "NULL" ? "" : [$ndr getName]}]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set e ""
      } else {
        lassign [$decoder getPoint_ext] x y e
      }
      if {[llength $point] == 2 && ($x != [lindex $point 0] || $y != [lindex $point 1])} {
        lassign $point px py
        if {$px < $x || $py < $y} {
          lappend items [list S $layer $rule $px $py $ext $x $y $e]
        } else {
          lappend items [list S $layer $rule $x $y $e $px $py $ext]
        }
      }
      set point [list $x $y]
      set ext $e
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend items [list V [$via getName] {*}$point]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      set ext ""
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set patches [lassign $patches offset]
      if {$offset eq ""} { error "net [$net getName]: patch not found in the wire data" }
      lappend items [list R $layer {*}$point {*}[lmap k {1 2 3 4} { $wire getData [expr {$offset + $k - 1}] }]]
    }
  }
  set items [lsort $items]
  return "[llength $items] [zlib crc32 [join $items \n]]"
}

# The shapes of a net's wire, as a list of
#   {box LAYER x0 y0 x1 y1}   a segment, reaching half its width (or its
#                             given extension) past each end, or a patch
#   {via VIA x y}             a via at its place
proc wire_items {net} {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set items {}
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} { lappend patches $index }
  }
  set layer ""
  set half 0
  set point {}
  set point_ext ""
  $decoder begin $wire
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION \
        || $opcode == $::odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set point {}
      set point_ext ""
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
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
          lappend items [list box $layer [expr {$x - $half}] $low [expr {$x + $half}] $high]
        } elseif {$y == $py} {
          set low  [expr {$x > $px ? $px - $start : $x - $end}]
          set high [expr {$x > $px ? $x + $end : $px + $start}]
          lappend items [list box $layer $low [expr {$y - $half}] $high [expr {$y + $half}]]
        } else {
          error "net [$net getName]: diagonal segment ($px $py) to ($x $y)"
        }
      }
      set point [list $x $y]
      set point_ext $ext
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[llength $point] != 2} { error "net [$net getName]: via [$via getName] without a point" }
      lappend items [list via $via {*}$point]
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
      set half [expr {[$layer getWidth] / 2}]
      set point_ext ""
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set patches [lassign $patches offset]
      if {$offset eq "" || [llength $point] != 2} { error "net [$net getName]: patch not read" }
      lassign $point px py
      lassign [lmap k {0 1 2 3} { $wire getData [expr {$offset + $k}] }] x0 y0 x1 y1
      lappend items [list box $layer [expr {$px + min($x0, $x1)}] [expr {$py + min($y0, $y1)}] \
        [expr {$px + max($x0, $x1)}] [expr {$py + max($y0, $y1)}]]
    }
  }
  return $items
}

# The shapes of a net's wire as special wiring of the net, all of shape type
# STRIPE, which the router reads with square ends. Returns the special wire.
proc hold_as_special {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item [wire_items $net] {
    if {[lindex $item 0] eq "box"} {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    } else {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
  return $swire
}

# Length of a net's wire: the long side of each of its boxes
proc wire_length {net} {
  set length 0
  foreach item [wire_items $net] {
    if {[lindex $item 0] ne "box"} continue
    lassign $item kind layer x0 y0 x1 y1
    incr length [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}

# Boxes of a net's wire on M1 to M4: segments, patches and the boxes of its
# vias on those layers
proc low_boxes {net} {
  global clock_low
  set boxes {}
  foreach item [wire_items $net] {
    if {[lindex $item 0] eq "box"} {
      lassign $item kind layer x0 y0 x1 y1
      if {[$layer getRoutingLevel] < $clock_low} { lappend boxes [list $x0 $y0 $x1 $y1] }
    } else {
      lassign $item kind via x y
      foreach box [via_low_boxes $via] {
        lassign $box x0 y0 x1 y1
        lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $boxes
}

# ==============================================================================
# Nets held, freed and given back
# ==============================================================================

# Route guides of a net, destroyed and returned as a list
proc guides_aside {net} {
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  return $saved
}

proc guides_back {net saved} {
  foreach s $saved {
    lassign $s layer via x0 y0 x1 y1 congested jumper term
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via $rect $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# A held net: special for the session, with its wire as special wiring, its
# guides set aside. The router reads only the special wiring of a special
# net, so the net's wire is given to it as special wiring for the session
# (run R7's first sign-off: with the regular wire alone, the rerouted clock
# nets ran through other nets' wires, 33 shorts). On writing back the router
# keeps no regular wire on a special net (trial on run R6's database: the
# wires of all 85,929 held nets were gone), so a copy, attached to no net, is
# put back afterwards.
proc hold {net} {
  global block
  set saved [guides_aside $net]
  set copy NULL
  set swire NULL
  if {[$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    set swire [hold_as_special $net]
  }
  $net setSpecial
  return [list $net $saved $copy $swire]
}

proc release {entry} {
  lassign $entry net saved copy swire
  if {$swire ne "NULL"} { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {$copy ne "NULL"} { $copy attach $net }
  guides_back $net $saved
}

# A freed net: its wire destroyed, special without special wiring while the
# chosen nets are routed, so that the router does not see it
proc hide {net} {
  set saved [guides_aside $net]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net setSpecial
  return [list $net $saved]
}

proc show {entry} {
  lassign $entry net saved
  $net clearSpecial
  guides_back $net $saved
}

# Nets other than the clock nets above the leaf level with a wire on M1 to
# M4 within free_margin of one of the given pin boxes
proc neighbours {boxes} {
  global block upper free_margin
  set zones [lmap box $boxes { grown $box $free_margin }]
  set found [dict create]
  if {[llength $zones] == 0} { return $found }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $upper $name]} continue
    foreach box [low_boxes $net] {
      lassign $box x0 y0 x1 y1
      set hit 0
      foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} { set hit 1; break }
      }
      if {$hit} { dict set found $name $net; break }
    }
  }
  return $found
}

# ==============================================================================
# Obstructions on M2 to M4 with windows at the pins
# ==============================================================================

# Facing edges of two windows of one net: low_pin_edge and high_pin_edge are
# the facing edges of the two pins, low_edge and high_edge those of their
# windows. Returns the new window edges, or the old ones when the pins stand
# too close to cut between them.
proc split_windows {low_pin_edge high_pin_edge low_edge high_edge} {
  global window_gap pin_clearance joined_windows
  set mid [expr {($low_pin_edge + $high_pin_edge) / 2}]
  set low  [expr {max($mid - $window_gap / 2, $low_pin_edge + $pin_clearance)}]
  set high [expr {min($mid + $window_gap / 2, $high_pin_edge - $pin_clearance)}]
  if {$low >= $high} {
    incr joined_windows
    return [list $low_edge $high_edge]
  }
  return [list [expr {min($low_edge, $low)}] [expr {max($high_edge, $high)}]]
}

# A region less the windows, as upright slabs cut into boxes
proc region_boxes {region windows} {
  lassign $region rx0 ry0 rx1 ry1
  set inside {}
  set xs [list $rx0 $rx1]
  foreach w $windows {
    lassign $w x0 y0 x1 y1
    if {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} continue
    lappend inside $w
    if {$x0 > $rx0} { lappend xs $x0 }
    if {$x1 < $rx1} { lappend xs $x1 }
  }
  set xs [lsort -integer -unique $xs]
  set boxes {}
  for {set k 0} {$k < [llength $xs] - 1} {incr k} {
    set xa [lindex $xs $k]
    set xb [lindex $xs [expr {$k + 1}]]
    set spans {}
    foreach w $inside {
      lassign $w x0 y0 x1 y1
      if {$x1 <= $xa || $x0 >= $xb} continue
      lappend spans [list [expr {max($y0, $ry0)}] [expr {min($y1, $ry1)}]]
    }
    set y $ry0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span s0 s1
      if {$s0 > $y} { lappend boxes [list $xa $y $xb $s0] }
      set y [expr {max($y, $s1)}]
    }
    if {$y < $ry1} { lappend boxes [list $xa $y $xb $ry1] }
  }
  return $boxes
}

# Obstructions for the chosen nets; returns them
proc obstruct {chosen} {
  global block tech window_margin region_margin pin_clearance low_layers joined_windows report
  set joined_windows 0
  # Windows: each pin of a chosen net grown by window_margin. Two windows of
  # one net that overlap are cut apart across the axis along which their
  # pins stand further apart, with window_gap between them.
  set windows {}
  set regions {}
  set strips {}
  set target_pins {}
  dict for {name strays} $chosen {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} { error "net $name has no route guides" }
    set pins [net_pins $net]
    foreach pin $pins { lappend target_pins [lrange $pin 0 3] }
    set own {}
    foreach pin $pins { lappend own [list [lrange $pin 0 3] [grown [lrange $pin 0 3] $window_margin]] }
    set count [llength $own]
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $own $i] pa wa
        lassign [lindex $own $j] pb wb
        lassign $wa ax0 ay0 ax1 ay1
        lassign $wb bx0 by0 bx1 by1
        if {$ax1 <= $bx0 || $bx1 <= $ax0 || $ay1 <= $by0 || $by1 <= $ay0} continue
        # Centres of the pins
        set acx [expr {([lindex $pa 0] + [lindex $pa 2]) / 2}]
        set acy [expr {([lindex $pa 1] + [lindex $pa 3]) / 2}]
        set bcx [expr {([lindex $pb 0] + [lindex $pb 2]) / 2}]
        set bcy [expr {([lindex $pb 1] + [lindex $pb 3]) / 2}]
        # The cut runs midway between the facing pin edges, across the axis
        # along which the pins stand further apart, and keeps pin_clearance
        # from each pin, since the access via's landing on M2 reaches past
        # the pin (trial on run R6's database: a window cut 0.05 um from a
        # pin left a spacing violation to the obstruction that no pass could
        # remove). Pins too close for both leave their windows joined.
        if {abs($acx - $bcx) >= abs($acy - $bcy)} {
          if {$acx <= $bcx} {
            lassign [split_windows [lindex $pa 2] [lindex $pb 0] $ax1 $bx0] ax1 bx0
          } else {
            lassign [split_windows [lindex $pb 2] [lindex $pa 0] $bx1 $ax0] bx1 ax0
          }
        } else {
          if {$acy <= $bcy} {
            lassign [split_windows [lindex $pa 3] [lindex $pb 1] $ay1 $by0] ay1 by0
          } else {
            lassign [split_windows [lindex $pb 3] [lindex $pa 1] $by1 $ay0] by1 ay0
          }
        }
        lset own $i 1 [list $ax0 $ay0 $ax1 $ay1]
        lset own $j 1 [list $bx0 $by0 $bx1 $by1]
        # The clear strip between two cut windows, which another net's window
        # must not open again
        set low_y  [expr {min($ay0, $by0)}]
        set high_y [expr {max($ay1, $by1)}]
        set low_x  [expr {min($ax0, $bx0)}]
        set high_x [expr {max($ax1, $bx1)}]
        if {$ax1 <= $bx0} {
          lappend strips [list $ax1 $low_y $bx0 $high_y]
        } elseif {$bx1 <= $ax0} {
          lappend strips [list $bx1 $low_y $ax0 $high_y]
        } elseif {$ay1 <= $by0} {
          lappend strips [list $low_x $ay1 $high_x $by0]
        } elseif {$by1 <= $ay0} {
          lappend strips [list $low_x $by1 $high_x $ay0]
        }
      }
    }
    set xs {}
    set ys {}
    foreach entry $own {
      lassign [lindex $entry 0] x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
      lappend windows [lindex $entry 1]
    }
    lappend regions [grown [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $region_margin]
  }

  set die [rect_box [$block getDieArea]]
  set obstructions {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set region [list [expr {max($x0, [lindex $die 0])}] [expr {max($y0, [lindex $die 1])}] \
      [expr {min($x1, [lindex $die 2])}] [expr {min($y1, [lindex $die 3])}]]
    foreach box [region_boxes $region $windows] {
      foreach layer_name $low_layers {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
      }
    }
  }
  # The strips between cut windows are closed again where another net's
  # window opened them (trial on run R6's database: the window of a
  # BUFx24's long output pin opened the strip between its input and the
  # clock gate that drives it, and the router joined the two on M2). A strip
  # that comes within pin_clearance of a short pin (under 0.5 um each way)
  # of a chosen net stays open, since that pin's few access points may need
  # the room; a long pin has access points on both sides of a strip.
  set short_pins {}
  foreach pin $target_pins {
    lassign $pin x0 y0 x1 y1
    if {$x1 - $x0 < 500 && $y1 - $y0 < 500} { lappend short_pins [grown $pin $pin_clearance] }
  }
  set open_strips 0
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    set clear 1
    foreach pin $short_pins {
      lassign $pin x0 y0 x1 y1
      if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} { set clear 0; break }
    }
    if {!$clear} { incr open_strips; continue }
    foreach layer_name $low_layers {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$strip]
    }
  }
  puts "windows: [llength $windows], pairs left joined: $joined_windows, strips: [llength $strips], left open: $open_strips, temporary obstructions: [llength $obstructions]"
  puts $report "  windows at pins: [llength $windows], pairs of one net too close to cut apart: $joined_windows"
  puts $report "  strips between cut windows: [llength $strips], left open at short pins: $open_strips"
  puts $report "  temporary obstructions on [join $low_layers {, }]: [llength $obstructions]"
  return $obstructions
}

# ==============================================================================
# Routing
# ==============================================================================

# The pin access points stored by the earlier routing are cleared before
# each routing, so that the router computes them afresh for every instance.
# With the held nets special, the router routed clean and then crashed
# writing the stored points back (trial on run R6's database: signal 11 in
# dbITerm::setAccessPoint). No shape changes with this.
proc clear_access_points {} {
  global block
  set slots 0
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
  }
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} { $mpin clearPinAccess $slot }
      }
    }
  }
  set cleared 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr cleared
  }
  puts "stored access points cleared: $slots slots of [dict size $masters] masters, $cleared of the block's pins"
}

# One routing of the non-special nets. Returns the router's violations that
# involve a net routed in the step (names in the dict routed); a violation
# whose sources are all held nets, supply nets, instances or obstructions lies
# between shapes that the router cannot move and is listed in the report
# only. In run R11's first clock stage one such violation, between a held
# leaf net's wire on M6 and a VDD strap, stood in every pass: the ECO stage's
# routing of the same wires had ended at zero, and the held wire is only a
# copy of it as special wiring for the session. The final layout's shapes are
# judged by the sign-off command's drc check. The router stops after
# clock_route_passes passes (run R8 needed nine, seven and one).
set clock_route_passes 20
proc route_step {label routed} {
  global report_dir report clock_route_passes
  clear_access_points
  set start [clock seconds]
  set drc_file $report_dir/clock_route_${label}_drc.rpt
  detailed_route -output_drc $drc_file -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $clock_route_passes
  set total [detailed_route_num_drvs]
  set seconds [expr {[clock seconds] - $start}]
  set fixed {}
  set violations 0
  if {$total > 0} {
    if {![file exists $drc_file]} { error "no router report $drc_file for $total violations" }
    set handle [open $drc_file]
    set text [read $handle]
    close $handle
    set entries [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = [^\n]*} $text]
    if {[llength $entries] != $total} {
      error "router report $drc_file lists [llength $entries] violations, the router counted $total"
    }
    foreach entry $entries {
      regexp {srcs: ([^\n]*)} $entry -> sources
      set mine 0
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $routed $name]} { set mine 1 }
      }
      if {$mine} { incr violations } else { lappend fixed [regsub -all {\s+} $entry " "] }
    }
  }
  puts "routing $label: $total violations in $seconds s, $violations of them on nets routed here"
  puts $report "  routing $label: $total violations in $seconds s, $violations of them on nets routed here"
  foreach entry $fixed { puts $report "    between fixed shapes: $entry" }
  flush $report
  return $violations
}

# Held nets given back and compared with their signatures; returns the
# names of those whose wire changed
proc give_back {held signatures} {
  global block report
  foreach entry $held { release $entry }
  set changed {}
  dict for {name signature} $signatures {
    if {[wire_signature [$block findNet $name]] ne $signature} { lappend changed $name }
  }
  puts $report "  held nets whose wire changed: [llength $changed]"
  foreach name [lrange $changed 0 19] { puts $report "    $name" }
  return $changed
}

# A failed step leaves its database for a look, under another name
proc fail {message} {
  global build_dir report
  write_db $build_dir/8_clock_failed.odb
  close $report
  error $message
}

proc write_status {text} {
  global status_file
  set handle [open $status_file w]
  puts $handle $text
  close $handle
}

if {$step eq "route"} {
  set chosen [chosen_nets]
  if {$round == 1} {
    puts $report "clock nets above the leaf level: [dict size $upper]"
    puts $report "nets with wires on M1 to M4 outside the pin access bound before the stage: [dict size $chosen]"
    dict for {name strays} $chosen {
      puts $report "  $name: [llength $strays] ([join [lrange $strays 0 2] {; }])"
    }
  } else {
    puts $report "nets with wires on M1 to M4 outside the pin access bound after round [expr {$round - 1}]: [dict size $chosen]"
    dict for {name strays} $chosen {
      puts $report "  $name: [llength $strays] ([join [lrange $strays 0 2] {; }])"
    }
  }
  flush $report

  if {[dict size $chosen] == 0 || $round > $max_rounds} {
    puts $report "nets with wires on M1 to M4 outside the pin access bound after the stage: [dict size $chosen]"
    close $report
    puts "nets still off M5 to M7 after the stage: [dict size $chosen]"
    sched_save 8_clock
    write_status done
    exit 0
  }

  set zones {}
  dict for {pin entry} $crowded {
    lassign $entry name box
    if {[dict exists $chosen $name]} { lappend zones $box }
  }
  set freed [neighbours $zones]
  puts "round $round: [dict size $chosen] nets to route; at [llength $zones] pins of them, [dict size $freed] neighbouring nets freed"
  puts $report "round $round: [dict size $chosen] nets to route; at [llength $zones] pins of them, [dict size $freed] neighbouring nets freed"

  # Other nets held or freed
  set held {}
  set hidden {}
  set signatures [dict create]
  set freed_length 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $chosen $name]} continue
    if {[dict exists $freed $name]} {
      incr freed_length [wire_length $net]
      lappend hidden [hide $net]
      continue
    }
    dict set signatures $name [wire_signature $net]
    lappend held [hold $net]
  }
  puts "nets held: [llength $held], freed: [llength $hidden]"
  if {[llength $hidden] > 0} {
    puts $report "  freed nets' wire length (long sides of the boxes): [format %.1f [expr {$freed_length / 1000.0}]] um before"
  }

  set obstructions [obstruct $chosen]

  # CLOCK_ROUTE_DRY stops here, for a look at the windows and obstructions
  if {[info exists ::env(CLOCK_ROUTE_DRY)]} {
    write_db $build_dir/8_clock_dry.odb
    close $report
    write_status dry
    exit 0
  }

  dict for {name strays} $chosen {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set violations [route_step "${round}a" $chosen]
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

  # Freed nets stay without a wire, their guides back, for the next step
  foreach entry $hidden { show $entry }
  set handle [open $freed_file w]
  dict for {name net} $freed { puts $handle $name }
  close $handle
  set changed [give_back $held $signatures]
  if {$violations > 0} { fail "round $round of the clock stage left $violations router violations" }
  if {[llength $changed] > 0} { fail "[llength $changed] held nets had their wires changed in round $round" }
  sched_save $::env(CLOCK_ROUTE_OUT)
  write_status [dict size $freed]
  close $report

} elseif {$step eq "freed"} {
  # The freed nets, routed around the new clock wires with every other net
  # held
  set freed [dict create]
  set handle [open $freed_file]
  foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "clock_route_freed.txt: no net $name" }
    if {[$net getWire] ne "NULL"} { error "freed net $name has a wire before its routing" }
    dict set freed $name $net
  }
  close $handle
  set held {}
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $freed $name]} continue
    dict set signatures $name [wire_signature $net]
    lappend held [hold $net]
  }
  puts "nets held: [llength $held], freed nets to route: [dict size $freed]"
  set violations [route_step "${round}b" $freed]
  set unrouted {}
  set rerouted_length 0
  dict for {name net} $freed {
    if {[$net getWire] eq "NULL"} { lappend unrouted $name; continue }
    incr rerouted_length [wire_length $net]
  }
  puts $report "  freed nets' wire length (long sides of the boxes): [format %.1f [expr {$rerouted_length / 1000.0}]] um after, [llength $unrouted] without a wire"
  set changed [give_back $held $signatures]
  if {$violations > 0} { fail "the freed nets of round $round left $violations router violations" }
  if {[llength $unrouted] > 0} { fail "round $round left [llength $unrouted] freed nets without a wire" }
  if {[llength $changed] > 0} { fail "[llength $changed] held nets had their wires changed in round $round" }
  sched_save $::env(CLOCK_ROUTE_OUT)
  write_status 0
  close $report

} else {
  error "CLOCK_ROUTE_STEP must be route or freed, not $step"
}
