# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built. The constraints are therefore read again with
# ::clock_tree_built set, and timing is repaired after that, not by the stock step.
set ::clock_tree_built 1
source $::env(MOLDING_TPD_SDC)

# port buffers
# The scan stitch moves each scan_out port to the last flop of its chain after
# the ports were buffered. Where that flop also feeds logic, the port gets a
# buffer of its own here, so that logic never drives a port directly.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr {10 * [$block getDbUnitsPerMicron]}]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$driver eq "" || $loads == 0} continue
    set name port_buffer_[string trim [regsub -all {\W+} [$port getName] _] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]

    # The net left inside would keep the port's name and be written as the
    # same Verilog wire as the port, with two drivers.
    $net rename ${name}_input
    set output [odb::dbNet_create $block [$port getName]]
    $port disconnect
    $port connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $inset)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 959 "port buffer $name on [$port getName]"
}

# register tree trim
# The tree builder balances each gated branch as a whole against the others
# with delay buffers, and in route-05 missed by -0.17 to +0.15 ns at the slow
# corner: the gated branch means spread over 0.40 ns against 0.21 ns in the
# ungated tree. The trim (clock_trim.tcl) moves coherent subtrees toward the
# registers' median, and runs once more after legalizing.
source [file join [file dirname [info script]] clock_trim.tcl]
estimate_parasitics -placement
set times [lsort -real [dict values [trim_arrivals]]]
set trim_target [lindex $times [expr {[llength $times] / 2}]]
utl::info FLW 970 [format "clock trim: registers %.3f to %.3f ns at slow, median %.3f ns" \
    [lindex $times 0] [lindex $times end] $trim_target]
trim_tree $trim_target
detailed_placement
estimate_parasitics -placement
trim_tree $trim_target
foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_trim_net* [$net getName]]} {
        $net setSigType CLOCK
    }
}
set times [lsort -real [dict values [trim_arrivals]]]
utl::info FLW 972 [format "clock trim: registers %.3f to %.3f ns at slow with %d trim buffers" \
    [lindex $times 0] [lindex $times end] [llength [get_cells -quiet clock_trim*]]]

# The placement stages modelled the SRAM lead as a latency on the SRAM clock
# pins (sram_clock_lead.tcl). The branch makes it now, so no such latency may
# survive into the constraints that later stages read.
set flow_dir [file dirname [info script]]
source [file join $flow_dir sram_clock.tcl]
unset_clock_latency [sram_clock_pins]
source [file join $flow_dir sram_clock_branch.tcl]

set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]
puts $report "before timing repair"
report_sram_clock_offsets $report

# setup and hold at slow and fast
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts $report "\nafter timing repair"
report_sram_clock_offsets $report
report_sram_clock_offsets
puts $report [format "\nslow setup WNS %.3f ns, TNS %.1f ns; fast hold WNS %.3f ns, TNS %.1f ns" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $report ""
close $report
report_clock_skew >> $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_latency >> $::env(REPORTS_DIR)/4_cts_clock.rpt
