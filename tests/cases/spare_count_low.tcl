# ------------------------------------------------------------------------------
# spare_count_low.tcl    Deletes spare modules until spares fall below 1%
# ------------------------------------------------------------------------------

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Block cells as the inventory counts them
set block_cells 0
set modules [dict create]
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    incr spares
    if {[regexp {^(spare_r\d+_c\d+)_} $name -> module]} { dict lappend modules $module $inst }
  } elseif {![$master isBlock] && ![string match FILLER* [$master getName]]
            && ![string match TAPCELL* [$master getName]]} {
    incr block_cells
  }
}

# Whole modules from the last in name order, tie nets included
set deleted {}
foreach module [lsort -dictionary -decreasing [dict keys $modules]] {
  if {100 * $spares < $block_cells} break
  foreach inst [dict get $modules $module] { odb::dbInst_destroy $inst }
  foreach net [$block getNets] {
    if {[string match ${module}_* [$net getName]]} { odb::dbNet_destroy $net }
  }
  incr spares -[llength [dict get $modules $module]]
  lappend deleted $module
}
if {100 * $spares >= $block_cells} { error "spares still at 1% or more after deleting every module" }

puts "case: [llength $deleted] modules deleted, $spares spare cells left for $block_cells block cells"
write_db $::env(CASE_OUT)
