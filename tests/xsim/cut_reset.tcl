# The flop behind dec_rows loses its reset: RESET_B moves to a tie-high net.
# Writes the netlist.
read_db $::env(CUT_ODB)
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set flop [driver [[$block findBTerm dec_rows] getNet]]
while {![string match sg13g2_sdfrbpq_* [[$flop getMaster] getName]]} {
    set flop [driver [[$flop findITerm A] getNet]]
}
set high ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        set high [[$inst findITerm L_HI] getNet]
        break
    }
}
if {$high eq "" || $high eq "NULL"} {
    error "cut_reset: no tie-high net"
}
puts "cut_reset: [$flop getName] RESET_B moves from [[[$flop findITerm RESET_B] getNet] getName] to [$high getName]"
[$flop findITerm RESET_B] disconnect
[$flop findITerm RESET_B] connect $high

write_verilog $::env(CUT_NETLIST)
