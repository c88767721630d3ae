# ------------------------------------------------------------------------------
# spare_module_corner.tcl    Deletes the spare module nearest the north-west core corner
# ------------------------------------------------------------------------------

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set core  [$block getCoreArea]

set modules [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> module]} {
    dict lappend modules $module $inst
  }
}

# Module with the cell nearest the corner
set nearest ""
dict for {module cells} $modules {
  foreach inst $cells {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$core xMin]) + abs([$core yMax] - [$box yMax])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $module
      set nearest_distance $distance
    }
  }
}
if {$nearest eq ""} { error "no spare module" }

foreach inst [dict get $modules $nearest] { odb::dbInst_destroy $inst }
foreach net [$block getNets] {
  if {[string match ${nearest}_* [$net getName]]} { odb::dbNet_destroy $net }
}

puts "case: $nearest deleted ([llength [dict get $modules $nearest]] cells and its tie nets)"
write_db $::env(CASE_OUT)
