# sram clock pins off the core tree
# The tree builder balances every sink of a net against the others and ignores
# set_clock_latency on pins, so the SRAM clock pins would arrive with the
# registers. They are taken off the clock net here and fed after the tree from
# a branch of their own near the root (sram_clock_branch.tcl).
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        utl::error FLW 950 "sram clock: [$inst getName]/A_CLK is not on the clk port net"
    }
    $pin disconnect
    incr detached
}
if {$detached != 8} {
    utl::error FLW 951 "sram clock: $detached SRAM clock pins detached, 8 expected"
}
utl::info FLW 952 "sram clock: $detached SRAM clock pins detached before the tree"
