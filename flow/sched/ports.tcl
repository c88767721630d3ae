# ------------------------------------------------------------------------------
# ports.tcl    A buffer at every signal port
# ------------------------------------------------------------------------------

# The product rules want a buffer at every digital port: an input net feeds
# buffers only, and an output port is driven by a buffer that drives nothing
# else. Repair buffers most ports on its own, but not those whose nets are
# short, and not those under case analysis. Run R3 left desc_valid, rst_cfg_n
# and seven scan_out bits without one (the last flop of a chain drives its
# port and the logic beside it); run R5 left work_valid, whose net joins one
# gate to the port and so had no load to count. Clock ports are left to the
# clock tree. Returns the number of buffers inserted.

# Buffers and the kit's hold buffers (HB) count as buffers.
proc sched_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc sched_port_buffers {cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} { error "port $name has no pin" }
    set location [list \
      [expr {double(min(max($x, [$core xMin]), [$core xMax])) / $dbu}] \
      [expr {double(min(max($y, [$core yMin]), [$core yMax])) / $dbu}]]
    # Cells on the port's net that are not buffers, and buffers that drive it
    set other 0
    set drivers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        incr drivers
        if {![sched_is_buffer $inst]} { incr other }
      } elseif {[$iterm isInputSignal] && ![sched_is_buffer $inst]} {
        incr other
      }
    }
    set type [$bterm getIoType]
    if {$type eq "OUTPUT"} {
      # A buffer must drive the port and nothing but the port.
      if {$other == 0 && $drivers == 1 && [llength [$net getITerms]] == 1} continue
    } elseif {$other == 0} {
      continue
    }
    set buffer_name ${prefix}_$inserted
    while {[$block findInst $buffer_name] ne "NULL"} { append buffer_name _b }
    if {$type eq "INPUT"} {
      insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
        -buffer_name $buffer_name
    } else {
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [get_ports $name] \
        -location $location -buffer_name $buffer_name
    }
    puts "port buffer on $name"
    incr inserted
  }
  return $inserted
}
