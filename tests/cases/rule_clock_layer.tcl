# ------------------------------------------------------------------------------
# rule_clock_layer.tcl    Adds an M3 wire to a clock trunk net
# ------------------------------------------------------------------------------

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Trunk net: signal type CLOCK, driving only buffers and inverters
proc trunk {net} {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getITermCount] < 2} { return 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
  }
  return 1
}

set chosen ""
foreach net [$block getNets] {
  if {[trunk $net]} { set chosen $net ; break }
}
if {$chosen eq ""} { error "no clock net that drives only buffers and inverters" }

# Point at least 5 um from every pin of the net, tried east of the driver
set pins [lmap iterm [$chosen getITerms] { $iterm getBBox }]
set start [lindex $pins 0]
set die [$block getDieArea]
set point ""
foreach step {10 -10 20 -20 40 -40} {
  set x [expr {[$start xMin] + $step * $dbu}]
  set y [expr {[$start yMin]}]
  if {$x < [$die xMin] + $dbu || $x > [$die xMax] - $dbu} continue
  set clear 1
  foreach box $pins {
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y - 2 * $dbu, $y - [$box yMax], 0)}]
    if {hypot($dx, $dy) < 5 * $dbu} { set clear 0 }
  }
  if {$clear} { set point [list $x $y] ; break }
}
if {$point eq ""} { error "no point 5 um clear of the pins of [$chosen getName]" }
lassign $point x y

# The M3 track nearest to the point keeps the wire on the grid.
set nearest ""
foreach track [[$block findTrackGrid [$tech findLayer M3]] getGridX] {
  if {$nearest eq "" || abs($track - $x) < abs($nearest - $x)} { set nearest $track }
}
set x $nearest

set wire [$chosen getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $chosen]
  $encoder begin $wire
} else {
  $encoder append $wire
}
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2 * $dbu}]
$encoder end

puts "M3 wire of [$chosen getName] at ([expr {double($x) / $dbu}] [expr {double($y) / $dbu}]) um"
write_db $::env(CASE_OUT)
