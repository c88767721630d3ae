# ------------------------------------------------------------------------------
# rule_slvt_swap.tcl    Swaps LVT cells to SLVT past the 28% cap
# ------------------------------------------------------------------------------

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

# Logic cells only, as the report counts them
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lappend logic $inst
  if {[string match *_SL [$master getName]]} { incr slvt }
}

# Swapped until SLVT holds 30% of the logic cells
set target [expr {int(ceil(0.30 * [llength $logic]))}]
set swapped 0
foreach inst $logic {
  if {$slvt >= $target} break
  set name [[$inst getMaster] getName]
  if {![regsub {_L$} $name _SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr slvt
  incr swapped
}
if {$slvt < $target} { error "only $slvt of $target SLVT cells reached" }

puts "$swapped cells swapped to SLVT, $slvt of [llength $logic] in all"
write_db $::env(CASE_OUT)
