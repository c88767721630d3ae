# ------------------------------------------------------------------------------
# fix.tcl    Spares taken out of the routed layout before the final stage
# ------------------------------------------------------------------------------

# Each spare listed in flow/eco2/spares_out.txt goes with its tie cell, its
# tie net and the net's wire. Nothing else changes. The result is the routed
# database that release 1.0's final stage reads, in a folder of its own.

source [file join [file dirname [file dirname [info script]]] sched setup.tcl]

sched_load 8_clock
set block [ord::get_db_block]

set handle [open $flow_dir/eco2/spares_out.txt]
set names {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend names [string trim $line]
}
close $handle

set taken 0
foreach spare $names {
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![string match spare_* $spare]} { error "fix: no spare $spare" }
  set found 0
  foreach level {lo hi} {
    set net [$block findNet ${spare}_$level]
    if {$net eq "NULL"} continue
    set tie [$block findInst ${spare}_tie$level]
    if {$tie eq "NULL"} { error "fix: $spare has net ${spare}_$level but no tie cell" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr found
  }
  if {$found != 1} { error "fix: $spare has $found tie nets, not one" }
  odb::dbInst_destroy $inst
  incr taken
  puts "fix: $spare taken out with its tie cell and net"
}
if {$taken == 0} { error "fix: no spare listed" }
write_db $::env(ECO2_FIX_OUT)
puts "fix: $taken spares taken out, saved $::env(ECO2_FIX_OUT)"
