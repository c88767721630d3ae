# ------------------------------------------------------------------------------
# rule_reserved_track.tcl    Adds a signal wire on a reserved M7 track
# ------------------------------------------------------------------------------

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layer [$tech findLayer M7]
set dbu   [$block getDbUnitsPerMicron]

# Reserved track from the database's own grid: the flow leaves one M7 track in
# four out, so the first double gap in the grid marks one.
set tracks [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]]
set pitch  [$layer getPitch]
set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set reserved ""
foreach left [lrange $tracks 0 end-1] right [lrange $tracks 1 end] {
  if {$right - $left == 2 * $pitch && $left >= $middle} {
    set reserved [expr {$left + $pitch}]
    break
  }
}
if {$reserved eq ""} { error "no gap of a reserved track in the M7 grid" }

# Signal net with a placed pin near that track
set chosen ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} continue
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced]} continue
    set box [$iterm getBBox]
    if {abs([$box xMin] - $reserved) < 5 * $dbu} {
      set chosen $net
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  if {$chosen ne ""} break
}
if {$chosen eq ""} { error "no signal pin within 5 um of x [expr {double($reserved) / $dbu}]" }

# New path appended to any wire that the net already has
set wire [$chosen getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $chosen]
  $encoder begin $wire
} else {
  $encoder append $wire
}
$encoder newPath $layer ROUTED
$encoder addPoint $reserved $y
$encoder addPoint $reserved [expr {$y + 2 * $dbu}]
$encoder end

puts "M7 wire of [$chosen getName] at x [expr {double($reserved) / $dbu}] um"
write_db $::env(CASE_OUT)
