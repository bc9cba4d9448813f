# Traces the eight scan chains of a database (SCAN_ODB) back from scan_out
# through SCD pins, buffers and inverters to scan_in, and writes one line a
# chain to SCAN_CHAINS: chain, length, inversions. With SCAN_NETLIST set it
# also writes the database's netlist there.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc is_flop {inst} {
    return [regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]]
}

# the flop output or scan input that drives a net, through buffers and inverters
proc scan_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $bterm $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_flop $inst]} {
            return [list $driver $inversions]
        }
        if {[regexp {^sg13g2_inv_} $master]} {
            incr inversions
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return [list $driver $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $inversions]
}

set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
    }
}

set failures 0
set chained 0
set output [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm scan_out\[$chain\]]
    if {$port eq "NULL"} {
        puts "FAIL chain $chain: no port scan_out\[$chain\]"
        incr failures
        continue
    }
    lassign [scan_source [$port getNet]] source inversions
    set length 0
    while {$source ne "" && ![string match *dbBTerm* $source] && [is_flop [$source getInst]]} {
        set flop [$source getInst]
        if {[info exists seen([$flop getName])]} {
            break
        }
        set seen([$flop getName]) $chain
        incr length
        lassign [scan_source [[$flop findITerm SCD] getNet]] source more
        incr inversions $more
    }
    set start [expr {$source eq "" ? "nothing" : [$source getName]}]
    if {$start ne "scan_in\[$chain\]"} {
        puts "FAIL chain $chain: traced back over $length flops to $start"
        incr failures
        continue
    }
    incr chained $length
    puts $output "$chain $length $inversions"
    puts "chain $chain: $length flops, $inversions inversions"
}
close $output

if {$chained != [llength $flops]} {
    puts "FAIL the chains hold $chained of [llength $flops] scan flops"
    incr failures
}

if {[info exists ::env(SCAN_NETLIST)]} {
    write_verilog $::env(SCAN_NETLIST)
}

if {$failures} {
    exit 1
}
