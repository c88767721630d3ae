# ------------------------------------------------------------------------------
# tie_route.tcl    Tie nets of the spare modules routed alone
# ------------------------------------------------------------------------------

source [file join [file dirname [file dirname [info script]]] sched setup.tcl]
source $flow_dir/rules.tcl

sched_load 8_eco2_placed
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set decoder [odb::dbWireDecoder]
set report [open $report_dir/eco2_tie_route.txt w]

# Tie nets stay on M2 to M4, below the reserved tracks of M6 and M7.
set tie_bottom M2
set tie_top    M4

# ==============================================================================
# Wires held for the session
# ==============================================================================

# The procedures below are those of release 1.0's clock stage. Every net of
# release 1.1 is made special for the session, with its wire as special
# wiring, so that the router sees it as fixed shapes and routes only the tie
# nets. A copy of each wire is put back afterwards and compared with its
# signature from before.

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

proc wire_length {net} {
  set length 0
  foreach item [wire_items $net] {
    if {[lindex $item 0] ne "box"} continue
    lassign $item kind layer x0 y0 x1 y1
    incr length [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}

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

# ==============================================================================
# Tie nets
# ==============================================================================

set tie_nets {}
set is_tie [dict create]
foreach net [$block getNets] {
  if {[regexp {^spare_r\d+_c\d+_.+_(lo|hi)$} [$net getName]]} {
    lappend tie_nets $net
    dict set is_tie [$net getName] 1
  }
}
if {[llength $tie_nets] == 0} { error "no tie nets found" }
foreach net $tie_nets {
  if {[$net getWire] ne "NULL"} { error "tie net [$net getName] has a wire before routing" }
}
puts $report "tie nets: [llength $tie_nets]"

set held {}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $is_tie [$net getName]]} continue
  dict set signatures [$net getName] [wire_signature $net]
  lappend held [hold $net]
}
puts "nets held: [llength $held]"
puts $report "nets held: [llength $held]"

# ==============================================================================
# Routing
# ==============================================================================

# The router finds access points only for pins on a net, so each open
# output of a spare sits on a net of its own during the routing, which the
# router leaves unrouted, and is let go before the database is saved.
set probes {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] ne "NULL"} continue
    set probe [odb::dbNet_create $block spare_probe_[llength $probes]]
    $iterm connect $probe
    lappend probes $probe
  }
}
puts $report "open spare outputs on probe nets: [llength $probes]"

set_routing_layers -signal $tie_bottom-$tie_top -clock $tie_bottom-$tie_top
source $flow_dir/sched/route_layers.tcl

# The guides only steer the detailed router, which sees the held wires. A
# module beside a macro can leave one gcell of M3 over its derated capacity.
global_route -verbose -allow_congestion

clear_access_points
file delete {*}[glob -nocomplain $report_dir/eco2_tie_route_drc.rpt*]
set start [clock seconds]
set passes [expr {[info exists ::env(TIE_ROUTE_PASSES)] ? $::env(TIE_ROUTE_PASSES) : 4}]
detailed_route -output_drc $report_dir/eco2_tie_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $passes
set violations [detailed_route_num_drvs]
puts $report "routing: $violations violations after at most $passes passes in [expr {[clock seconds] - $start}] s"

# ==============================================================================
# Spares whose tie net keeps a violation
# ==============================================================================

# A violation left after the last pass lies between a tie wire and a held
# wire that the router may not move. The spares of those tie nets are taken
# out with their tie cells and nets, so that the layout keeps no violation;
# the step fails instead when a violation names no tie net, or when more
# spares would go than TIE_REMOVE_MAX.
set remove_max [expr {[info exists ::env(TIE_REMOVE_MAX)] ? $::env(TIE_REMOVE_MAX) : 150}]
set removed {}
set unowned 0
set owner_count 0
if {$violations > 0} {
  set handle [open $report_dir/eco2_tie_route_drc.rpt]
  set owners [dict create]
  set marker 0
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} { incr marker }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set found 0
    foreach source $sources {
      if {[regexp {^net:(spare_r\d+_c\d+_.+)_(lo|hi)$} $source -> spare level]} {
        dict set owners $spare $level
        set found 1
      }
    }
    if {!$found} { incr unowned }
  }
  close $handle
  if {$marker == 0} { error "router reports $violations violations but the report lists none" }
  set owner_count [dict size $owners]
  if {$owner_count <= $remove_max} {
    dict for {spare level} $owners { lappend removed "$spare $level" }
  }
}
puts $report "violations naming no tie net: $unowned"
puts $report "spares taken out for a tie net with a violation: [llength $removed]"

# ==============================================================================
# Checks
# ==============================================================================

foreach entry $held { release $entry }
set changed {}
dict for {name signature} $signatures {
  if {[wire_signature [$block findNet $name]] ne $signature} { lappend changed $name }
}
puts $report "held nets whose wire changed: [llength $changed]"
foreach name [lrange $changed 0 19] { puts $report "  $name" }

# Spares taken out: wire, net, tie cell and spare. The tie nets kept are
# listed before any net is destroyed.
set gone [dict create]
foreach entry $removed {
  lassign $entry spare level
  dict set gone ${spare}_$level 1
}
set kept_ties {}
foreach net $tie_nets {
  if {![dict exists $gone [$net getName]]} { lappend kept_ties $net }
}
set tie_nets $kept_ties
foreach entry $removed {
  lassign $entry spare level
  puts $report "  removed $spare"
  set net [$block findNet ${spare}_$level]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach name [list $spare ${spare}_tie$level] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare $name not found" }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [string match spare_probe_* [[$iterm getNet] getName]]} {
        set probe [$iterm getNet]
        $iterm disconnect
        set probes [lsearch -all -inline -not -exact $probes $probe]
        odb::dbNet_destroy $probe
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

set unrouted {}
set high_layers {}
set tie_length 0
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName]; continue }
  incr tie_length [wire_length $net]
  foreach item [wire_items $net] {
    if {[lindex $item 0] ne "box"} continue
    set layer [lindex $item 1]
    if {[$layer getRoutingLevel] > [[$tech findLayer $tie_top] getRoutingLevel]} {
      lappend high_layers "[$net getName] [$layer getName]"
    }
  }
}
puts $report "tie nets without a wire: [llength $unrouted]"
puts $report "tie wire above $tie_top: [llength $high_layers]"
puts $report [format "tie wire length: %.1f um" [expr {double($tie_length) / $dbu}]]

# Access points that the router stored for every pin of the spares, outputs
# included, since a later fix connects them
set no_access {}
set spare_pins 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr spare_pins
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend no_access "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "spare pins: $spare_pins, without an access point: [llength $no_access]"
foreach pin [lrange $no_access 0 19] { puts $report "  $pin" }

set probe_wires 0
foreach probe $probes {
  if {[$probe getWire] ne "NULL"} { incr probe_wires }
  foreach iterm [$probe getITerms] { $iterm disconnect }
  odb::dbNet_destroy $probe
}
puts $report "probe nets with a wire: $probe_wires"
close $report

set failures {}
if {$unowned > 0} { lappend failures "$unowned router violations on no tie net" }
if {$violations > 0 && $owner_count == 0} { lappend failures "$violations router violations" }
if {$owner_count > $remove_max} { lappend failures "$owner_count spares with a tie violation, more than $remove_max" }
if {[llength $changed] > 0} { lappend failures "[llength $changed] held nets changed" }
if {[llength $unrouted] > 0} { lappend failures "[llength $unrouted] tie nets without a wire" }
if {[llength $high_layers] > 0} { lappend failures "tie wire above $tie_top" }
if {[llength $no_access] > 0} { lappend failures "[llength $no_access] spare pins without access" }
if {$probe_wires > 0} { lappend failures "$probe_wires probe nets routed" }
if {[llength $failures] > 0} {
  write_db $build_dir/8_eco2_failed.odb
  error "tie routing: [join $failures {, }]"
}

# The final stage of release 1.0 reads 8_clock.
sched_save 8_clock
