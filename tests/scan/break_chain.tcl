# Chain 3 loses one flop: the SCD of a flop halfway along is moved to the net
# that feeds its predecessor's SCD. Writes the database and its netlist.
read_db $::env(BREAK_ODB)
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the flop that drives a net, through buffers
proc flop_behind {net} {
    set inst [driver $net]
    while {$inst ne "" && ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        set inst [driver [[$inst findITerm A] getNet]]
    }
    return $inst
}

# walk back from scan_out[3]
set flop [flop_behind [[$block findBTerm scan_out\[3\]] getNet]]
for {set step 0} {$step < 800} {incr step} {
    set flop [flop_behind [[$flop findITerm SCD] getNet]]
}
set previous [flop_behind [[$flop findITerm SCD] getNet]]
set bypass [[$previous findITerm SCD] getNet]
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $bypass
puts "break_chain: [$flop getName] now takes the scan input of [$previous getName]"

write_db $::env(BREAK_OUT_ODB)
write_verilog $::env(BREAK_NETLIST)
