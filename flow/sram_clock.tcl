# SRAM clock offset
# The offset of an SRAM clock pin is its clk arrival minus the registers' mean
# arrival, with the arrivals taken as the port budgets take them (::clock_arrival
# of the sign-off SDC helpers, midway between early and late). The plan asks
# for about -0.8 ns at the slow corner. Every stage that reads this has the
# tree built.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc sram_clock_pins {} {
    return [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"]
}

# {corner {mean min max}} of the clk registers' arrivals, in ns
proc register_arrivals {} {
    lassign [::clock_arrival::measure clk] name registers means
    if {![dict size $means]} {
        utl::error FLW 953 "sram clock: clk has no propagated register arrivals"
    }
    set times {}
    dict for {pin corners} $registers {
        dict for {corner time} $corners {
            dict lappend times $corner [sta::time_sta_ui $time]
        }
    }
    set result {}
    dict for {corner mean} $means {
        set values [dict get $times $corner]
        dict set result $corner [list [sta::time_sta_ui $mean] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $result
}

# {corner ns} of one SRAM clock pin
proc sram_pin_arrival {pin} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk]} {
        utl::error FLW 954 "sram clock: no clk arrival at [get_full_name $pin]"
    }
    return [dict map {corner time} [dict get $arrivals clk] { sta::time_sta_ui $time }]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_sram_clock_offsets {{channel stdout}} {
    set registers [register_arrivals]
    set offsets {}
    set lines {}
    foreach pin [sram_clock_pins] {
        set line [format "  %-32s" [get_full_name $pin]]
        dict for {corner time} [sram_pin_arrival $pin] {
            set offset [expr {$time - [lindex [dict get $registers $corner] 0]}]
            dict lappend offsets $corner $offset
            append line [format "  %s %+.3f" $corner $offset]
        }
        lappend lines $line
    }
    foreach corner [lsort [dict keys $offsets]] {
        lassign [dict get $registers $corner] register_mean register_min register_max
        set values [dict get $offsets $corner]
        puts $channel [format "sram clock offset %-5s %+.3f ns mean (%+.3f to %+.3f); registers at %.3f ns mean (%.3f to %.3f)" \
            $corner [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            $register_mean $register_min $register_max]
    }
    puts $channel [join $lines \n]
}
