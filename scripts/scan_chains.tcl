# Traces the eight scan chains of a database (SCAN_ODB) back from scan_out
# through SCD pins, buffers and inverters to scan_in, and writes one line a
# chain to SCAN_CHAINS: chain, length, inversions. With SCAN_NETLIST set it
# also writes the database's netlist there. Exits 1 on a broken chain.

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

# A flop without a reset has RESET_B tied high, so a chain that ends on it can
# leave scan_out unknown after reset.
proc reset_of {flop} {
    set net [[$flop findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return "no reset"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return "no reset"
        }
    }
    return "reset"
}

set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
    }
}

set failures 0
set chained 0

# A net that carries a port's name but not the port turns into that port in a
# written netlist, which then has two drivers. This is reported, and the
# chains are still traced for the simulation to show the effect.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        puts "FAIL net [$net getName] has the name of a port whose net is [[$bterm getNet] getName]"
    }
}

set output [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm scan_out\[$chain\]]
    if {$port eq "NULL"} {
        puts "FAIL chain $chain: no port scan_out\[$chain\]"
        incr failures
        continue
    }
    lassign [scan_source [$port getNet]] source inversions
    set last ""
    set length 0
    while {$source ne "" && ![string match *dbBTerm* $source] && [is_flop [$source getInst]]} {
        set flop [$source getInst]
        if {[info exists seen([$flop getName])]} {
            break
        }
        set seen([$flop getName]) $chain
        if {$last eq ""} {
            set last $flop
        }
        incr length
        lassign [scan_source [[$flop findITerm SCD] getNet]] source more
        incr inversions $more
    }
    set start [expr {$source eq "" ? "nothing" : [$source getName]}]
    if {$start ne "scan_in\[$chain\]" || $length == 0} {
        puts "FAIL chain $chain: traced back over $length flops to $start"
        incr failures
        continue
    }
    incr chained $length
    puts $output "$chain $length $inversions"
    puts "chain $chain: $length flops, $inversions inversions, ends on [$last getName] ([reset_of $last])"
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
