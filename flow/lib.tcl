# ------------------------------------------------------------------------------
# lib.tcl    Shared procedures of the OpenROAD flow
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(SCHED_BUILD)
set report_dir   $build_dir/reports

file mkdir $report_dir
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

# Threshold flavours in use. LVT is the base flavour and SLVT is capped at 28%
# of the cells, so both must be loaded for timing repair.
set vt_tags [dict create LVT L SLVT SL]

proc sched_read_lefs {} {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  dict for {vt tag} $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
}

# The SRAM has a typical view only. OpenSTA skips a second library of the same
# name, so the fast corner reads a run-time copy under its own name. The SDC
# puts the 10% derate on it.
proc sched_read_liberty {} {
  global platform_dir vt_tags build_dir
  set lib_dir $platform_dir/lib/NLDM
  source $platform_dir/liberty_suppressions.tcl

  set sram_copy $build_dir/kit/fakeram_256x64_ff.lib
  file mkdir [file dirname $sram_copy]
  set handle [open $lib_dir/fakeram_256x64.lib]
  set text [read $handle]
  close $handle
  regsub {library\s*\(\s*fakeram_256x64\s*\)} $text {library (fakeram_256x64_ff)} text
  set handle [open $sram_copy w]
  puts -nonewline $handle $text
  close $handle

  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt [dict keys $vt_tags] {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] {
          read_liberty -corner $corner $file
        }
      }
    }
  }
  read_liberty -corner ss $lib_dir/fakeram_256x64.lib
  read_liberty -corner ff $sram_copy
}

# Cells kept out of repair. SDFH and ICG come only from scan and clock gating.
proc sched_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform, which stops the power grid
# analysis (PSM-0021). The values are the extraction rules' own.
proc sched_set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Read an SDC and stop on any object that it names but that does not exist.
# OpenSTA only warns about those (STA-0xxx not found), so the warnings are
# captured and turned into an error.
proc sched_read_sdc {file} {
  set log [sched_capture [list read_sdc $file]]
  set misses [regexp -all -inline -line {^.*STA-0\d+.*not found.*$} $log]
  if {[llength $misses] > 0} {
    error "constraints $file name [llength $misses] missing objects:\n[join $misses \n]"
  }
}

# Hold from scan_en as shift mode times it, repaired in the func session. The
# stages repair with the func constraints, where case analysis holds scan_en
# at 0 and hides its paths. Its case is lifted and its shift budget's minimum
# set for this repair alone, which keeps func setup guarded while the scan
# flops and clock gates get their hold from scan_en. Hold does not depend on
# the period, so the slacks are those of shift mode.
proc sched_scan_enable_hold {margin} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_input_delay {*}[at_mean_arrival clk] -min 0 $port
  set_input_delay {*}[at_mean_arrival clk_cfg] -min 0 -add_delay $port
  foreach corner {ss ff} {
    set paths [find_timing_paths -from $port -path_delay min -corner $corner]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts "scan_en hold at $corner before repair: $slack"
    if {$slack eq "none"} { error "no hold path from scan_en at $corner" }
  }
  repair_timing -hold -hold_margin $margin -verbose
  foreach corner {ss ff} {
    set paths [find_timing_paths -from $port -path_delay min -corner $corner]
    puts "scan_en hold at $corner after repair: [get_property [lindex $paths 0] slack]"
  }
  unset_input_delay $port
  set_case_analysis 0 $port
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

proc sched_load {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  sched_read_liberty
  sched_dont_use
  sched_set_rc
}

proc sched_save {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "saved $build_dir/$stage.odb"
}

# Run a command at the caller's level and return what it printed, which is
# also echoed to the log. An error of the command is passed on.
proc sched_capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message options]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} { return -options $options $message }
  return $log
}

# Write what a block of commands prints to a file under the report folder
proc sched_report {name body} {
  global report_dir
  set text [uplevel 1 [list sched_capture $body]]
  set handle [open $report_dir/$name w]
  puts -nonewline $handle $text
  close $handle
}
