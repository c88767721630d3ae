# ------------------------------------------------------------------------------
# clock_route_selftest.tcl    The clock stage's violation count on made-up reports
# ------------------------------------------------------------------------------

# Usage: openroad -exit tests/clock_route_selftest.tcl   (make clock-route-selftest)
#
# The clock stage fails a routing step when a router violation involves a net
# that the step routed; violations between shapes that the step did not route
# are listed in its report and not counted. This script takes the procedure
# route_step exactly as written in flow/sched/clock_route.tcl, replaces the
# router commands that it calls with stand-ins that write a made-up router
# report, and checks the count that it returns:
#   own_net      one of three violations involves a routed net: counts 1, so
#                the stage would fail (the bad input)
#   fixed_only   both violations lie between nets that the step did not route:
#                counts 0, and the report lists both
#   short_report the router counts 3 violations and its report lists 2: the
#                step must stop with an error
#   no_report    the router counts violations and wrote no report: error
# Prints PASS or FAIL for each case and exits 1 on any FAIL.

set root [file normalize [file join [file dirname [info script]] ..]]
set source_file [file join $root flow/sched/clock_route.tcl]
set handle [open $source_file]
set text [read $handle]
close $handle

# The procedure's text, from its first line to the closing brace at the start
# of a line
if {![regexp {\nproc route_step \{label routed\} \{\n.*?\n\}\n} $text body]} {
  puts "FAIL  setup: no procedure route_step in $source_file"
  exit 1
}
eval $body

set report_dir [file join $root build selftest clock_route.[pid]]
file mkdir $report_dir
set clock_route_passes 20
set report_file [file join $report_dir report.txt]

# Stand-ins for the router: the report's text and count are set per case
set case_report ""
set case_count 0
set case_write 1
proc clear_access_points {} {}
proc detailed_route {args} {
  global case_report case_write
  set file [lindex $args [expr {[lsearch $args -output_drc] + 1}]]
  file delete $file
  if {$case_write} {
    set handle [open $file w]
    puts -nonewline $handle $case_report
    close $handle
  }
}
proc detailed_route_num_drvs {} { return $::case_count }

proc entry {type net_a net_b} {
  return "violation type: $type\n\tsrcs: net:$net_a net:$net_b\n\tbbox = (1.0000, 2.0000) - (1.0180, 2.0100) on Layer M3\n"
}

# Names as the database writes them, brackets escaped
set routed [dict create {clknet_4_8_0_u_context.g_gate\[2\].u_slot_gate.gated_clk} 1 \
                        {u_context.dynamic_clk\[4\]} 1]

set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} { puts "PASS  $name: $detail" } else { puts "FAIL  $name: $detail"; incr failures }
}

proc run_case {label} {
  global report report_file
  set report [open $report_file w]
  set status [catch {route_step $label $::routed} result]
  close $report
  set handle [open $report_file]
  set listed [read $handle]
  close $handle
  return [list $status $result $listed]
}

# own_net: the bad input, one violation on a routed clock net
set case_report "[entry {Metal Spacing} _005971_ _004354_][entry {Metal Spacing} _001469_ {u_context.dynamic_clk\[4\]}][entry {Cut Spacing} net12232 VDD]"
set case_count 3
lassign [run_case own_net] status result listed
check own_net [expr {$status == 0 && $result == 1 && [regexp -all {between fixed shapes} $listed] == 2}] \
  "status $status, counted $result of 3 (want 1, with 2 listed between fixed shapes)"

# fixed_only: no violation involves a routed net
set case_report "[entry {Metal Spacing} _005971_ _004354_][entry {Metal Spacing} net12232 VSS]"
set case_count 2
lassign [run_case fixed_only] status result listed
check fixed_only [expr {$status == 0 && $result == 0 && [regexp -all {between fixed shapes} $listed] == 2}] \
  "status $status, counted $result of 2 (want 0, both listed)"

# short_report: the report lists fewer violations than the router counted
set case_report "[entry {Metal Spacing} _005971_ _004354_][entry {Metal Spacing} net12232 VSS]"
set case_count 3
lassign [run_case short_report] status result listed
check short_report [expr {$status == 1 && [string match {*lists 2 violations*} $result]}] \
  "status $status: $result"

# no_report: violations counted, no report written
set case_write 0
set case_count 1
lassign [run_case no_report] status result listed
check no_report [expr {$status == 1 && [string match {no router report*} $result]}] \
  "status $status: $result"

file delete -force $report_dir
exit [expr {$failures > 0}]
