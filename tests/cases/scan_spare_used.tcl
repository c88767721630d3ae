# ------------------------------------------------------------------------------
# scan_spare_used.tcl    A spare scan flop put to use but left out of the chains
# ------------------------------------------------------------------------------

# Deliberate test bug: the QN of the first spare SDFH drives a new net, as a
# fix that uses the flop would, but the flop is not stitched into a chain.
# The scan trace must count it as a scan flop in no chain.

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set used ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set used $inst
    break
  }
}
if {$used eq ""} { error "no spare scan flop" }
[$used findITerm QN] connect [odb::dbNet_create $block case_spare_state]

puts "case: [$used getName]/QN drives case_spare_state"
write_db $::env(CASE_OUT)
