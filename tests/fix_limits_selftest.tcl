# ------------------------------------------------------------------------------
# fix_limits_selftest.tcl    The fix stage's leftover-limit check on bad input
# ------------------------------------------------------------------------------

# Usage: openroad -exit tests/fix_limits_selftest.tcl   (make fix-selftest)
#
# The fix stage ends with a check: any pin over a slew or capacitance limit,
# in the func view or with the case analysis on test_mode and scan_en lifted,
# fails the stage. This script takes the procedures limit_pins and
# limit_pins_both_views exactly as written in flow/sched/fix.tcl and runs them
# on bad inputs:
#   clock_layout   the clock stage's layout with its extracted parasitics, the
#                  layout before the fix stage's repair, must give at least
#                  one pin (run R11's had two over their limits)
#   tight_limit    the same layout with a slew limit of 1 ps on the design
#                  must give more than 1,000 pins
#   unparsed_line  a VIOLATED line in a form the check does not know must stop
#                  it with an error
# Prints PASS or FAIL for each case and exits 1 on any FAIL.

source [file join [file dirname [info script]] ../flow/sched/setup.tcl]

set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} { puts "PASS  $name: $detail" } else { puts "FAIL  $name: $detail"; incr failures }
}

set source_file [file join [file dirname [info script]] ../flow/sched/fix.tcl]
set handle [open $source_file]
set text [read $handle]
close $handle
foreach name {limit_pins limit_pins_both_views} {
  if {![regexp "\nproc $name \\{\\} \\{\n.*?\n\\}\n" $text body]} {
    puts "FAIL  setup: no procedure $name in $source_file"
    exit 1
  }
  eval $body
}

set spef $build_dir/8_clock.spef
if {![file exists $spef]} {
  puts "FAIL  setup: no SPEF $spef (written by the fix stage's extraction)"
  exit 1
}
sched_load 8_clock
set ::clock_tree_built 1
sched_read_sdc $::env(FUNC_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# clock_layout
set pins [limit_pins_both_views]
check clock_layout [expr {[llength $pins] > 0}] \
  "[llength $pins] pins over a limit before the repair: [join [lrange $pins 0 3] {, }]"

# unparsed_line: the report command replaced by one that prints a line of
# another form
rename sched_capture sched_capture_real
proc sched_capture {script} {
  return "Pin  Limit  Slew  Slack\n_107234_/Y 320.00 327.65 VIOLATED\n"
}
set status [catch {limit_pins} result]
check unparsed_line [expr {$status == 1 && [string match {unparsed limit line*} $result]}] \
  "status $status: $result"
rename sched_capture {}
rename sched_capture_real sched_capture

# tight_limit
set_max_transition 1 [current_design]
set pins [limit_pins]
check tight_limit [expr {[llength $pins] > 1000}] "[llength $pins] pins over a 1 ps slew limit"

exit [expr {$failures > 0}]
