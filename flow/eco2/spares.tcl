# ------------------------------------------------------------------------------
# spares.tcl    Spare modules placed on release 1.1's layout
# ------------------------------------------------------------------------------

source [file join [file dirname [file dirname [info script]]] sched setup.tcl]
source $flow_dir/rules.tcl

read_db $::env(ECO2_START)
sched_read_liberty
sched_dont_use
sched_set_rc
rules_apply_padding

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# State of every cell before the step
set cell_state [dict create]
set fillers_before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set state [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[string match FILLER* $master]} {
    dict set fillers_before [$inst getName] $state
  } else {
    dict set cell_state [$inst getName] $state
  }
}
remove_fillers

# ==============================================================================
# Spares and their tie cells
# ==============================================================================

# flow/eco2/spare_sites.py chose a site for each spare and for a tie cell of
# its own beside it, on free sites near the module's grid point, with the
# padding rule and where no held wire of release 1.1 blocks the pins. Each
# spare's inputs go to its tie cell's output on a net of the pair alone.
set sites_file $::env(ECO2_SITES)
set handle [open $sites_file]
set modules {}
set spare_insts {}
set spare_lines {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  switch -- [lindex $line 0] {
    module { lappend modules [lrange $line 1 3] }
    spare  { lappend spare_lines [lrange $line 1 end] }
    default { error "spare sites: line not read: $line" }
  }
}
close $handle
if {[llength $modules] == 0 || [llength $spare_lines] == 0} { error "spare sites: empty table $sites_file" }

proc spare_inst {name master x y orient} {
  global block db spare_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "spare $name: not created" }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spare_insts $inst
  return $inst
}

set tie_nets 0
foreach entry $spare_lines {
  lassign $entry prefix name master x y orient tie_name tie_master tie_x level
  if {$level ni {low high}} { error "spare $name: tie level '$level'" }
  set net [odb::dbNet_create $block ${name}_[expr {$level eq "low" ? "lo" : "hi"}]]
  incr tie_nets
  set tie [spare_inst $tie_name $tie_master $tie_x $y $orient]
  [$tie findITerm [expr {$level eq "low" ? "L" : "H"}]] connect $net
  set inst [spare_inst $name $master $x $y $orient]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { $iterm connect $net }
  }
}
global_connect
puts "spares: [llength $modules] modules, [llength $spare_insts] cells, $tie_nets tie nets"

# ==============================================================================
# Placement check
# ==============================================================================

# The sites are legal by construction; the placement check confirms it with
# the padding rule, and no cell of release 1.1 has moved.
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]} continue
  lassign [dict get $cell_state $name] master x y orient status
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]
      || $status ne [$inst getPlacementStatus] || $master ne [[$inst getMaster] getName]} {
    incr moved
  }
}
if {$moved > 0} { error "$moved cells of release 1.1 moved or changed" }

# ==============================================================================
# Report
# ==============================================================================

set handle [open $report_dir/eco2_spares.txt w]
puts $handle "modules [llength $modules]"
puts $handle "spare cells [llength $spare_insts]"
puts $handle "tie nets $tie_nets"
puts $handle "cells of release 1.1 moved 0"
puts $handle [format "%-16s %10s %10s %8s %8s" module grid_x_um grid_y_um cells max_um]
foreach module $modules {
  lassign $module prefix x y
  set farthest 0
  set count 0
  foreach inst $spare_insts {
    if {![string match ${prefix}_* [$inst getName]]} continue
    incr count
    lassign [$inst getLocation] ix iy
    set farthest [expr {max($farthest, abs($ix - $x) + abs($iy - $y))}]
  }
  puts $handle [format "%-16s %10.2f %10.2f %8d %8.2f" $prefix \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count [expr {double($farthest) / $dbu}]]
}
puts $handle "fillers before [dict size $fillers_before]"
close $handle

# The fillers of release 1.1, for the frozen table once the final stage has
# placed them again
set handle [open $report_dir/eco2_fillers_before.txt w]
dict for {name state} $fillers_before { puts $handle "$name $state" }
close $handle

sched_save 8_eco2_placed
