# ------------------------------------------------------------------------------
# scan_trace.tcl    Netlist and traced scan chains of a database
# ------------------------------------------------------------------------------

source flow/scan.tcl

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Tap, fill and decap cells have no signal pins and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# ==============================================================================
# Tracing
# ==============================================================================

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the count of inverters on the way
proc trace_loads {net inverters} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inverters]
            }
            continue
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            continue
        }
        set step [string match INV* $master]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[trace_loads [$output getNet] [expr {$inverters + $step}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
            lappend found [list port $index $inverters]
        }
    }
    return $found
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set errors 0
set in_chain [dict create]
set trace [open $::env(SCAN_TRACE) w]
puts $trace [format "%-6s %-8s %7s %10s  %-40s %s" chain domain length inverters first last]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inverters 0
    set domains {}
    set ending ""
    while {$ending eq ""} {
        set loads [trace_loads $net $inverters]
        if {[llength $loads] != 1} {
            set ending "after [llength $flops] flops, a net reaches [llength $loads] scan inputs or ports"
            break
        }
        lassign [lindex $loads 0] kind target inverters
        if {$kind eq "port"} {
            if {$target != $chain} {
                set ending "at scan_out\[$target\]"
            } else {
                set ending done
            }
            break
        }
        if {[dict exists $in_chain $target]} {
            set ending "at [$target getName], already in chain [dict get $in_chain $target]"
            break
        }
        dict set in_chain $target $chain
        lappend flops $target
        lappend domains [scan_domain $target]
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            set ending "at [$target getName], whose QN is open"
        }
    }

    if {$ending ne "done"} {
        puts "Error: chain $chain ends $ending"
        incr errors
        continue
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
        puts "Error: chain $chain mixes clock domains $domains"
        incr errors
    }
    puts $trace [format "%-6d %-8s %7d %10d  %-40s %s" $chain [join $domains ,] [llength $flops] \
        $inverters [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $trace

# An unused spare flop of the spare modules (specification, section 15.3)
# is in no chain: its name starts with spare_, every input sits on the tie net
# of its own name driven by a tie cell alone, and every output is open. A spare
# flop in any other state is used and must sit in a chain like any other.
proc unused_spare {inst} {
    set name [$inst getName]
    if {![string match spare_* $name]} { return 0 }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} { return 0 }
            continue
        }
        if {$net eq "NULL" || [$net getName] ni [list ${name}_lo ${name}_hi]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {![string match TIE* [[[$other getInst] getMaster] getName]]} { return 0 }
        }
    }
    return 1
}

# Every scan flop must sit in one chain.
set scan_flops 0
set spares_unused 0
set outside {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {![dict exists $in_chain $inst] && [unused_spare $inst]} {
            incr spares_unused
            continue
        }
        incr scan_flops
        if {![dict exists $in_chain $inst]} {
            lappend outside [$inst getName]
        }
    }
}
if {$spares_unused > 0} {
    puts "scan_trace: $spares_unused unused spare scan flops left out, tied and in no chain"
}
if {[llength $outside]} {
    puts "Error: [llength $outside] scan flops in no chain, among them [join [lrange $outside 0 2] {, }]"
    incr errors
}
puts "scan_trace: $chain_count chains, [dict size $in_chain] of $scan_flops scan flops traced"
if {$errors > 0} {
    exit 1
}
