# ------------------------------------------------------------------------------
# rule_padding_abut.tcl    Moves a scan flop against its east neighbour
# ------------------------------------------------------------------------------

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Standard cells of every row, fill and decap left out
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# First scan flop with a gap on its east side and a cell beyond it
set moved ""
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  foreach cell [lrange $cells 0 end-1] next [lrange $cells 1 end] {
    lassign $cell x0 x1 inst
    set gap [expr {[lindex $next 0] - $x1}]
    if {![string match SDFH* [[$inst getMaster] getName]] || $gap <= 0
        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $gap}] $y
    set moved "[$inst getName] moved [expr {$gap / 1000.0}] um east against [[lindex $next 2] getName]"
    break
  }
  if {$moved ne ""} break
}
if {$moved eq ""} { error "no scan flop with a gap to its east neighbour" }

puts $moved
write_db $::env(CASE_OUT)
