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
# ungated tree. Each subtree whose registers arrive within 0.10 ns of each
# other but more than 0.05 ns before the registers' median gets a buffer at its
# input, and one that arrives late skips the tree builder's delay buffer in
# front of it. The trim repeats until nothing moves, and once more after
# legalizing.
set ::trim_cell sg13g2_buf_4
set ::trim_tolerance 0.05
set ::trim_coherence 0.10

# slow-corner arrival of each clk register, by instance
proc trim_arrivals {} {
    set result {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        if {[dict exists $corners slow]} {
            dict set result [[sta::sta_to_db_pin $pin] getInst] [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return $result
}

proc trim_input {inst} {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# {count sum min max} of the register arrivals below a tree cell
proc trim_subtree {inst} {
    global trim_stats trim_times trim_children trim_direct
    if {[info exists trim_stats($inst)]} {
        return $trim_stats($inst)
    }
    set stats {0 0.0 1e9 -1e9}
    set children {}
    set direct {}
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL"} {
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set cell [$load getInst]
            if {[dict exists $trim_times $cell]} {
                set time [dict get $trim_times $cell]
                set below [list 1 $time $time $time]
                lappend direct [list $load $time]
            } elseif {[trim_input $cell] eq $load} {
                set below [trim_subtree $cell]
                if {![lindex $below 0]} continue
                lappend children $cell
            } else {
                continue
            }
            lassign $stats count sum low high
            lassign $below more add below_low below_high
            set stats [list [expr {$count + $more}] [expr {$sum + $add}] \
                [expr {min($low, $below_low)}] [expr {max($high, $below_high)}]]
        }
    }
    set trim_children($inst) $children
    set trim_direct($inst) $direct
    set trim_stats($inst) $stats
    return $stats
}

# a trim buffer in front of pins of one net, at their centre
proc trim_insert {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set x [expr {$x + double($pin_x) / $dbu / [llength $pins]}]
        set y [expr {$y + double($pin_y) / $dbu / [llength $pins]}]
    }
    insert_buffer -buffer_cell $::trim_cell -load_pins [lmap pin $pins { sta::find_pin [$pin getName] }] \
        -location [list $x $y] -buffer_name clock_trim -net_name clock_trim_net
}

proc trim_round {target} {
    global trim_stats trim_times trim_children trim_direct
    array unset trim_stats
    array unset trim_children
    array unset trim_direct
    set trim_times [trim_arrivals]
    set open {}
    foreach load [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        if {[trim_input [$load getInst]] eq $load} {
            lappend open [$load getInst]
        }
    }
    set added 0
    set removed 0
    set moves {}
    while {[llength $open]} {
        set inst [lindex $open 0]
        set open [lrange $open 1 end]
        lassign [trim_subtree $inst] count sum low high
        if {!$count} continue
        set mean [expr {$sum / $count}]
        set coherent [expr {$high - $low <= $::trim_coherence}]
        if {$coherent && $mean < $target - $::trim_tolerance} {
            trim_insert [list [trim_input $inst]]
            incr added
            continue
        }
        if {$coherent && $mean > $target + $::trim_tolerance} {
            set input [trim_input $inst]
            set driver [[$input getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match delaybuf* [[$driver getInst] getName]]} {
                set upstream [[[$driver getInst] findITerm A] getNet]
                if {[[$driver getNet] getITermCount] == 2} {
                    remove_buffers [sta::find_instance [[$driver getInst] getName]]
                    incr removed
                    continue
                } elseif {[$upstream getITermCount] <= 8} {
                    # the delay buffer also feeds others: this subtree alone moves
                    # up to its input, within the fanout limit of 8
                    lappend moves [list $input $upstream]
                    incr removed
                    continue
                }
            }
        }
        lappend open {*}$trim_children($inst)

        # registers on the net of a cell that also drives buffers
        set direct $trim_direct($inst)
        if {[llength $trim_children($inst)] && [llength $direct]} {
            set times [lmap entry $direct { lindex $entry 1 }]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
            if {$spread <= $::trim_coherence && $mean < $target - $::trim_tolerance} {
                trim_insert [lmap entry $direct { lindex $entry 0 }]
                incr added
            }
        }
    }

    # Pins are moved after the buffers are in, since insert_buffer refuses to
    # work on parasitics that an edit of the database made stale.
    foreach move $moves {
        lassign $move input upstream
        $input disconnect
        $input connect $upstream
    }
    estimate_parasitics -placement
    return [list $added $removed]
}

proc trim_tree {target} {
    for {set round 0} {$round < 8} {incr round} {
        lassign [trim_round $target] added removed
        utl::info FLW 971 "clock trim: round $round, $added buffers added, $removed delay buffers skipped"
        if {!$added && !$removed} break
    }
}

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
