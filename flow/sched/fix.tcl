# ------------------------------------------------------------------------------
# fix.tcl    Last slew, capacitance and hold misses of the routed layout
# ------------------------------------------------------------------------------

# Runs on the clock stage's layout, with the parasitics that fix_extract.tcl
# extracted from it in a process of its own. The ECO stage's repair_design
# judges a net by its estimated wire, so a net that the router took round a
# detour can stay over its limit: in run R11 the two-pin net from an
# AOI21x1_ASAP7_75t_L to an AND5x1 input came out of the ECO stage at 24.05 fF
# (limit 23.04) and 327.65 ps at the load (limit 320). Here each net whose
# driver or load breaks a slew or capacitance limit, in the func view or with
# the case analysis on test_mode and scan_en lifted, gets a BUFx4 at its
# driver that drives all of its loads, and endpoints under the hold margin get
# hold buffers. Only the new cells are legalized, and only their nets are
# routed again. The stage fails if a limit miss remains.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rules.tcl

sched_load 8_clock
rules_apply_padding
rules_routing_layers
source [file join [file dirname [info script]] route_layers.tcl]

set ::clock_tree_built 1
sched_read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
if {![grt::have_routes]} { error "8_clock holds no global routes" }
set spef $build_dir/8_clock.spef
if {![file exists $spef]} { error "no SPEF $spef (fix_extract.tcl)" }
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

set fix_hold_margin 10
set fix_buffer BUFx4_ASAP7_75t_L

proc scene_slack {scene check} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $check] * 1e12}]
}
proc scene_tns {scene check} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $check] * 1e12}]
}

# Pins over a slew or capacitance limit, as printed by report_check_types.
# Every VIOLATED line must name a pin, or the stage stops.
proc limit_pins {} {
  set log [sched_capture {report_check_types -max_slew -max_capacitance -violators}]
  set pins {}
  foreach line [split $log \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "unparsed limit line: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The same with the case analysis on test_mode and scan_en lifted, since the
# sign-off limits also apply to the nets that it holds constant
proc limit_pins_both_views {} {
  set pins [limit_pins]
  unset_case_analysis [get_ports {test_mode scan_en}]
  set pins [lsort -unique [concat $pins [limit_pins]]]
  sched_read_sdc $::env(FUNC_SDC)
  return $pins
}

proc fix_figures {} {
  return [list [scene_slack ss max] [scene_tns ss max] [scene_slack ss min] \
               [scene_slack ff min] [scene_tns ff min] [llength [limit_pins_both_views]]]
}

# Instance names in the database carry backslashes before brackets; the
# reports print them with or without. Both are matched without.
set plain_insts [dict create]
foreach inst [$block getInsts] {
  dict set plain_insts [string map {\\ ""} [$inst getName]] $inst
}
proc pin_net {pin} {
  global plain_insts
  set plain [string map {\\ ""} $pin]
  set cut [string last / $plain]
  set inst_name [string range $plain 0 [expr {$cut - 1}]]
  if {![dict exists $plain_insts $inst_name]} { error "no instance for pin $pin" }
  set iterm [[dict get $plain_insts $inst_name] findITerm [string range $plain [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "pin $pin has no net" }
  return [$iterm getNet]
}

set before [fix_figures]
puts "figures on the clock stage's parasitics: $before"

# ==============================================================================
# Repair
# ==============================================================================

set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

set limit_nets [dict create]
foreach pin [limit_pins_both_views] {
  set net [pin_net $pin]
  dict lappend limit_nets [$net getName] $pin
}
set dbu [$block getDbUnitsPerMicron]
set buffered 0
dict for {name pins} $limit_nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "net $name (limit misses at $pins) has no cell driver" }
  lassign [[$driver getInst] getLocation] x y
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] != 1} { error "timing has no net $name" }
  incr buffered
  insert_buffer -net $sta_net -buffer_cell $fix_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name fix_limit_buffer_$buffered -net_name fix_limit_net_$buffered
  puts "buffered $name at its driver [[$driver getInst] getName] (limit misses at [join $pins {, }])"
}

repair_timing -hold -hold_margin $fix_hold_margin -verbose
sched_scan_enable_hold $fix_hold_margin
set repaired [fix_figures]
puts "figures after the repair, before routing: $repaired"

# ==============================================================================
# Legalization and routing of the new cells
# ==============================================================================

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]
      || [lindex [dict get $cell_state $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $locked {
  set name [$inst getName]
  if {[dict get $cell_state $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    error "$name moved in the legalization of the new cells"
  }
}

# FIX_FREE_PINS names pins that had no access point in an earlier attempt
# (DRT-1231); the nets of their cells lose their wires too.
set freed_pins [expr {[info exists ::env(FIX_FREE_PINS)] ? [regexp -all -inline {\S+} $::env(FIX_FREE_PINS)] : {}}]
set dirty_insts $changed
foreach pin $freed_pins {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { error "no instance for pin $pin" }
  lappend dirty_insts $inst
}
set dirty [dict create]
foreach inst $dirty_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set dirty [$net getName] $net }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "cells added or resized: [llength $changed]; nets to route again: [dict size $dirty]"
global_route -end_incremental -allow_congestion -resistance_aware
if {[info exists ::env(FIX_SKIP_ROUTE)]} {
  puts "detailed routing left out (FIX_SKIP_ROUTE), nothing saved"
  exit 0
}

# A stop on DRT-1231 names the pin in the log only. The pins go to
# fix_free_pins.txt with those freed before, and the process exits with 3 for
# fix_stage.sh to run the stage again with them freed.
set violations 0
if {[dict size $dirty] > 0} {
  if {[catch {detailed_route -output_drc $report_dir/fix_drc.rpt -verbose 1} message]} {
    puts "detailed routing stopped: $message"
    if {![string match *DRT-1231* $message]} { error $message }
    flush stdout
    after 2000
    set handle [open $build_dir/logs/8_fix.log]
    set text [read $handle]
    close $handle
    set pins $freed_pins
    foreach {line pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin ni $pins} { lappend pins $pin }
    }
    if {[llength $pins] == [llength $freed_pins]} { error "DRT-1231 named no new pin" }
    set handle [open $build_dir/fix_free_pins.txt w]
    puts $handle [join $pins " "]
    close $handle
    exit 3
  }
  set violations [detailed_route_num_drvs]
}
if {$violations > 0} { error "$violations router violations after the fix stage's routing" }

sched_save 8_fix

# ==============================================================================
# Report on the new wires
# ==============================================================================

# Extraction rewrites the wires of the session's database, so it runs after
# the database is written, and its SPEF is deleted afterwards.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_fix_extracted.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/8_fix_extracted.spef
}
set after [fix_figures]
set left [limit_pins_both_views]

set report [open $report_dir/fix_summary.txt w]
puts $report [format "%-22s %12s %12s %12s" figure before repaired routed]
foreach name {setup_worst_ss_ps setup_tns_ss_ps hold_worst_ss_ps hold_worst_ff_ps hold_tns_ff_ps limit_misses} \
        was $before mid $repaired now $after {
  puts $report [format "%-22s %12.1f %12.1f %12.1f" $name $was $mid $now]
}
puts $report [format "%-22s %12d" nets_buffered_for_limits $buffered]
puts $report [format "%-22s %12d" cells_added_or_resized [llength $changed]]
puts $report [format "%-22s %12d" nets_rerouted [dict size $dirty]]
puts $report [format "%-22s %12d" pins_freed [llength $freed_pins]]
puts $report [format "%-22s %12d" router_violations $violations]
close $report
file delete $build_dir/8_fix_extracted.spef
set handle [open $report_dir/fix_summary.txt]
puts [read $handle]
close $handle

if {[llength $left] > 0} {
  error "[llength $left] pins still over a slew or capacitance limit: [join $left {, }]"
}
