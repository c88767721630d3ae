# ------------------------------------------------------------------------------
# clock.tcl    Clock tree synthesis; timing repair after the tree is repair.tcl
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl

sched_load 5_place
rules_apply_padding

# The router gives the clock range to clock nets above the leaves only. Leaf
# nets end on the M1 clock pins of registers, clock gates and macros and take
# the signal layers. Above the leaves, the via stack and landing metal within
# 1.0 um of a clock cell pin count as pin access.
rules_routing_layers
sched_read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Repair buffers on clock nets
# ==============================================================================

# Timing repair at placement buffers some clock nets, mostly behind the clock
# gates. The builder would keep those buffers as fixed levels and balance the
# other branches to them with delay buffers, so they are removed first.
set clock_repair_buffers {}
set pending {}
foreach port {clk clk_cfg} { lappend pending [[$block findBTerm $port] getNet] }
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend clock_repair_buffers [$inst getName]
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "repair buffers on clock nets: [llength $clock_repair_buffers]"
if {[llength $clock_repair_buffers] > 0} {
  remove_buffers {*}$clock_repair_buffers
}

# ==============================================================================
# Macro clock pins
# ==============================================================================

# The tree builder would put the SRAMs on a branch of their own, clocked well
# ahead of the registers. Their clock pins are taken off the net here and
# joined to the register tree once it is built.
set macro_clock_pin clk
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/$macro_clock_pin has no clock net" }
  lappend macro_pins $iterm
  $iterm disconnect
}
puts "macro clock pins disconnected: [llength $macro_pins]"

# ==============================================================================
# Tree
# ==============================================================================

# Nets above the leaves are estimated on M5, which has under half the
# resistance of the platform's clock wire, so large buffers can drive the
# trunk spans. The tree takes SLVT buffers to keep the slowest gated branch
# under the insertion delay bound at SS (about 1,000 cells, far inside the
# SLVT share).
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# The 48 clock gates are the builder's macro sinks, and a cluster diameter of
# 40 um keeps their arrivals close. Dummy loads are left out because the
# builder finds no master for them with two corners loaded (CTS-0118).
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 40 \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# ==============================================================================
# Macro leaf buffers
# ==============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A leaf buffer of the free tree: a buffer that drives register clock pins and
# reaches the clock port through buffers alone, with no clock gate above it
proc free_leaf {inst port} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set above [$driver getInst]
    if {![string match BUF* [[$above getMaster] getName]]} { return 0 }
    set net [[$above findITerm A] getNet]
  }
  return 0
}

set register_clock_pins [dict create]
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}

set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set drives_registers 0
  foreach load [[$output getNet] getITerms] {
    if {[dict exists $register_clock_pins $load]} { set drives_registers 1 ; break }
  }
  if {$drives_registers && [free_leaf $inst clk]} { lappend leaves $inst }
}
puts "free leaf buffers on clk: [llength $leaves]"
if {[llength $leaves] == 0} { error "no leaf buffer of the clk tree found" }

# Each macro gets its own leaf buffer, a twin of the nearest free leaf and
# driven by the same net, so its pin sits at the same depth as the registers.
# The buffer is placed beside the pin in the macro channel.
set macro_offset [expr {round(2.0 * $dbu)}]
set macro_table [list [format "%-36s %-22s %-28s %10s" macro buffer twin distance_um]]
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set place_x [expr {[$macro_box xMin] - $macro_offset}]
  } else {
    set place_x [expr {[$macro_box xMax] + $macro_offset}]
  }

  set twin ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$twin eq "" || $distance < $best} { set twin $leaf ; set best $distance }
  }

  set name "clkmacro_[regsub -all {[^0-9]} [$inst getName] {}]"
  set master [$twin getMaster]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $place_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$twin findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  foreach {pin supply} {VDD VDD VSS VSS} {
    [$buffer findITerm $pin] connect [$block findNet $supply]
  }
  lappend macro_table [format "%-36s %-22s %-28s %10.1f" [$inst getName] [$master getName] \
    [$twin getName] [expr {double($best) / $dbu}]]
}
puts [join $macro_table \n]

detailed_placement
check_placement -verbose

# ==============================================================================
# Propagated clocks
# ==============================================================================

# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
sched_read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# ==============================================================================
# Gated branch balance
# ==============================================================================

# The builder balances the branches behind the 48 clock gates coarsely: their
# registers arrive from about 60 ps before the free registers to level with
# them. Delay buffers in front of a gate's clock pin bring each early branch up
# to the median arrival of the free registers. One buffer adds about 17 ps at
# SS, and a branch gets the number nearest its shortfall.
set balance_buffer BUFx2_ASAP7_75t_SL
set balance_step   17.0

proc late_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\d+ ss \^max clk \^} [$path tag]]} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $iterator finish
  }
  if {$latest eq ""} { error "no SS arrival of clk at [get_full_name $pin]" }
  return $latest
}

# Clock gate above a register clock pin, or "free"
proc pin_gate {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return free }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

proc branch_arrivals {} {
  set groups [dict create]
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend groups [pin_gate $iterm] [late_arrival $pin]
  }
  return $groups
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

report_worst_slack -max
set before_balance [branch_arrivals]
set target [median [dict get $before_balance free]]
puts [format "median arrival of the free registers: %.1f ps" $target]

set inserted [dict create]
set balance_index 0
foreach round {1 2} {
  set arrivals [branch_arrivals]
  dict for {gate values} $arrivals {
    if {$gate eq "free"} continue
    set shortfall [expr {$target - [mean $values]}]
    set step $balance_step
    if {[dict exists $inserted $gate]} {
      set shift [expr {[mean $values] - [mean [dict get $before_balance $gate]]}]
      set step [expr {max($balance_step / 2.0, $shift / [dict get $inserted $gate])}]
    }
    set count [expr {int(round($shortfall / $step))}]
    if {$count <= 0} continue
    set clock_pin [get_pins $gate/CLK]
    lassign [[[ord::get_db_block] findInst $gate] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $balance_buffer -load_pins $clock_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbal_$balance_index -net_name clkbal_net_$balance_index
      [[[$block findInst $gate] findITerm CLK] getNet] setSigType CLOCK
      incr balance_index
    }
    dict incr inserted $gate $count
  }
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
}

set after_balance [branch_arrivals]
set balance_table [list [format "%-44s %6s %9s %9s %9s %9s %7s" \
  branch sinks min_ps max_ps min_after max_after buffers]]
dict for {gate values} $after_balance {
  set before [lsort -real [dict get $before_balance $gate]]
  set after  [lsort -real $values]
  set count [expr {[dict exists $inserted $gate] ? [dict get $inserted $gate] : 0}]
  lappend balance_table [format "%-44s %6d %9.1f %9.1f %9.1f %9.1f %7d" $gate [llength $after] \
    [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end] $count]
}
puts [join $balance_table \n]
puts "balance buffers: $balance_index"

# ==============================================================================
# Clock cells clear of the M5 straps
# ==============================================================================

# Every pin of a clock cell on a net above the leaf level stands clear of the
# M5 strap pairs, so that the router can reach it from M5 straight down
# (clock_cells.tcl). The moved cells are held in place while the cells under
# them make room.
# Legalization can put a cell back beside a strap, so the move is made again,
# up to three rounds.
source [file join [file dirname [info script]] clock_cells.tcl]
for {set round 1} {$round <= 3} {incr round} {
  set clock_moved [sched_move_clock_cells]
  if {[llength $clock_moved] == 0} break
  lassign [sched_clock_cells_hold $clock_moved] clock_held clock_under
  foreach inst $clock_held { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $clock_held { $inst setPlacementStatus PLACED }
  puts "round $round: clock cells moved clear of the M5 straps: [llength $clock_moved],\
    held [llength $clock_held]"
}
check_placement -verbose
estimate_parasitics -placement
puts "clock cells still beside a strap: [dict size [sched_clock_cells_at_straps]]"

proc scene_slack {scene check} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $check] * 1e12}]
}
proc scene_tns {scene check} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $check] * 1e12}]
}

proc slack_figures {} {
  return [list \
    [expr {min(0.0, [scene_slack ss max])}] [scene_tns ss max] [scene_slack ss max] \
    [scene_slack ss min] [scene_slack ff min] [scene_tns ff min]]
}
set before_repair [slack_figures]
puts "slack before repair: $before_repair"

sched_save 6_cts

# ==============================================================================
# Reports
# ==============================================================================


set report [open $report_dir/cts_func_slack.txt w]
foreach name {setup_wns_ss_ps setup_tns_ss_ps setup_worst_ss_ps hold_worst_ss_ps hold_worst_ff_ps hold_tns_ff_ps} \
        value $before_repair {
  puts $report [format "%-22s %14.1f" $name $value]
}
close $report

# Tree cells by master, counted from the clock nets
set tree_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  dict incr tree_cells [[[$driver getInst] getMaster] getName]
}

set report [open $report_dir/cts_clock.txt w]
puts $report "Clock tree cells by master"
dict for {master count} $tree_cells {
  puts $report [format "  %-26s %6d" $master $count]
}
puts $report ""
puts $report "Gated branch balance, SS arrivals at register clock pins"
foreach line $balance_table { puts $report "  $line" }
puts $report ""
puts $report "Macro leaf buffers"
foreach line $macro_table { puts $report "  $line" }
puts $report ""
puts $report [sched_capture {
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency -scenes ss
  report_clock_latency -scenes ff
}]
close $report

sched_report cts_func_paths.txt {
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {input_pin slew cap} -digits 1
  report_checks -path_delay min -corner ss -group_path_count 3 -fields {input_pin slew cap} -digits 1
  report_checks -path_delay min -corner ff -group_path_count 3 -fields {input_pin slew cap} -digits 1
}
