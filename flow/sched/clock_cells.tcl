# ------------------------------------------------------------------------------
# clock_cells.tcl    Clock cells clear of the M5 straps
# ------------------------------------------------------------------------------

# The clock above the leaf level is routed on M5 to M7. A clock cell pin that
# stands under an M5 strap pair, or beside it, has no free M5 track above it:
# the M2 to M5 via stacks of the rails fill the strap's column on M3 and M4,
# and the router reaches the pin over a jog of 0.5 to 2.7 um on M2, M3 or M4.
# Those jogs were most of the clock layer rule's misses in run R5 (for
# example clkbuf_1_0_0_clk, whose pin stood 0.17 um west of the pair at
# 61.72 um). Every pin of a clock cell on a net above the leaf level is moved
# here to stand at least sched_strap_clearance from each strap pair.

set sched_strap_clearance 0.40

proc sched_clock_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]
}

# Nets reached from the clock ports through buffers, inverters and clock-gate
# CLK pins, with every net of signal type CLOCK
proc sched_clock_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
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
      set master [[$iterm getInst] getMaster]
      if {![sched_clock_cell $master]} continue
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $nets
}

# Clock cells with a pin on a net above the leaf level (a net that drives a
# clock cell): instance name -> list of those pins
proc sched_upper_clock_pins {} {
  set cells [dict create]
  dict for {name net} [sched_clock_nets] {
    set upper 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [sched_clock_cell [[$iterm getInst] getMaster]]} { set upper 1 }
    }
    if {!$upper} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![sched_clock_cell [$inst getMaster]]} continue
      dict lappend cells [$inst getName] $iterm
    }
  }
  return $cells
}

# M5 strap pairs of the core grid as x intervals in database units, merged
# where two straps stand closer than a micron
proc sched_m5_strap_pairs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box xMax] - [$box xMin] > $dbu} continue
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set pairs {}
  foreach span [lsort -unique -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $pairs] > 0 && $x0 - [lindex $pairs end 1] < $dbu} {
      lset pairs end 1 [expr {max($x1, [lindex $pairs end 1])}]
    } else {
      lappend pairs [list $x0 $x1]
    }
  }
  if {[llength $pairs] == 0} { error "no M5 straps found" }
  return $pairs
}

# True when the span x0..x1 (database units) keeps the clearance from every
# strap pair
proc sched_span_clear {pairs x0 x1 clearance} {
  foreach pair $pairs {
    lassign $pair left right
    if {$x1 > $left - $clearance && $x0 < $right + $clearance} { return 0 }
  }
  return 1
}

# Clock cells whose upper-level pins stand too close to a strap pair, each
# with the shifts in whole sites that clear every such pin of the cell,
# smallest first (searched up to 3 um either way)
proc sched_clock_cells_at_straps {} {
  global sched_strap_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set clearance [expr {int(round($sched_strap_clearance * $dbu))}]
  set limit [expr {int(3.0 * $dbu / $step)}]
  set pairs [sched_m5_strap_pairs]
  set found [dict create]
  dict for {name iterms} [sched_upper_clock_pins] {
    set spans [lmap iterm $iterms {
      set box [$iterm getBBox]
      list [$box xMin] [$box xMax]
    }]
    set shifts {}
    for {set k 0} {$k <= $limit} {incr k} {
      foreach dx [lsort -unique [list [expr {-$k * $step}] [expr {$k * $step}]]] {
        set clear 1
        foreach span $spans {
          lassign $span x0 x1
          if {![sched_span_clear $pairs [expr {$x0 + $dx}] [expr {$x1 + $dx}] $clearance]} {
            set clear 0
            break
          }
        }
        if {$clear} { lappend shifts $dx }
      }
      if {$k == 0 && [llength $shifts] > 0} break
    }
    if {[llength $shifts] == 0} { error "no place clear of the straps within 3 um for $name" }
    if {[lindex $shifts 0] != 0} { dict set found $name $shifts }
  }
  return $found
}

# Moves each such cell by the smallest of its shifts that keeps it inside the
# core and off fixed cells (taps) and placement blockages, and returns the
# moved instances. The caller legalizes.
proc sched_move_clock_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM COVER} || [[$inst getMaster] isBlock]} {
      lappend fixed [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] { lappend fixed [$blockage getBBox] }
  set moved {}
  dict for {name shifts} [sched_clock_cells_at_straps] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set chosen ""
    foreach dx $shifts {
      set x0 [expr {[$box xMin] + $dx}]
      set x1 [expr {[$box xMax] + $dx}]
      if {$x0 < [$core xMin] || $x1 > [$core xMax]} continue
      set free 1
      foreach other $fixed {
        if {$x0 < [$other xMax] && [$other xMin] < $x1
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
          set free 0
          break
        }
      }
      if {$free} { set chosen $dx; break }
    }
    if {$chosen eq ""} continue
    $inst setLocation [expr {$x + $chosen}] $y
    lappend moved $inst
  }
  return $moved
}

# Of the moved cells, those that can stay where they were put: inside the
# core, on no fixed cell and on no other cell that stays. Returns the cells
# that stay and the names of the placed cells under them, which must make
# room when the caller legalizes with the staying cells locked, with the
# cells within two sites of them, so that padding holds.
proc sched_clock_cells_hold {moved} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set pad [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set k [expr {([$box xMin] - $pad) / $bin}]} {$k <= ([$box xMax] + $pad) / $bin} {incr k} {
      dict lappend bins [list $k [$box yMin]] $inst
    }
  }
  set held [dict create]
  set under [dict create]
  foreach inst $moved {
    set box [$inst getBBox]
    set clash [expr {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]}]
    set others {}
    for {set k [expr {([$box xMin] - $pad) / $bin}]} {$k <= ([$box xMax] + $pad) / $bin} {incr k} {
      if {![dict exists $bins [list $k [$box yMin]]]} continue
      foreach other [dict get $bins [list $k [$box yMin]]] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {!([$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax])} continue
        set overlap [expr {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]}]
        # Neighbours within two sites move too, so that their padding holds.
        set near [expr {[$box xMin] - $pad < [$obox xMax] && [$obox xMin] < [$box xMax] + $pad}]
        if {!$near} continue
        if {$overlap && ([dict exists $held [$other getName]] || [$other getPlacementStatus] ne "PLACED")} {
          set clash 1
        } elseif {[$other getPlacementStatus] eq "PLACED" && ![dict exists $held [$other getName]]} {
          lappend others [$other getName]
        }
      }
    }
    if {$clash} continue
    dict set held [$inst getName] $inst
    foreach name [lsort -unique $others] { dict set under $name 1 }
  }
  return [list [dict values $held] [dict keys $under]]
}
