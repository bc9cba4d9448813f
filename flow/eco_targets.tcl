# Targets of the engineering changes, read from the extracted routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# parasitics
# ECO_PARASITICS names a folder of the sign-off's SPEF files, one a corner
# (slow_1p08V_125C.spef and so on), which are read in place of the extraction
# at every loaded corner. A corner without exactly one file stops the step.
if {[info exists ::env(ECO_PARASITICS)]} {
    if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] == 0} {
        utl::error FLW 962 "eco: ECO_PARASITICS needs the corners in CORNERS"
    }
    foreach corner $::env(CORNERS) {
        set spef [glob -nocomplain -directory $::env(ECO_PARASITICS) ${corner}_*.spef]
        if {[llength $spef] != 1} {
            utl::error FLW 962 "eco: [llength $spef] SPEF files for corner $corner in $::env(ECO_PARASITICS), one expected"
        }
        log_cmd read_spef -corner $corner [lindex $spef 0]
    }

    # worst hold at each corner, to compare with the sign-off's reports
    foreach corner $::env(CORNERS) {
        set worst {}
        foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name [get_property $path endpoint]]
            }
        }
        utl::info FLW 963 [format "eco: worst hold slack at %s %.4f ns, at %s" $corner $worst $worst_pin]
    }
} else {
    # extracted parasitics at the corners' RC
    # The nominal extraction is scaled to the sign-off's maximum RC at the slow
    # corner and its minimum RC at the fast one, about 12% either way. Via
    # resistance is left out. Timing reads extracted values only through a SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $::env(RESULTS_DIR)/6_0_routed_slow.spef
    # each factor applies to the extracted values, not to the last scaling
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef $::env(RESULTS_DIR)/6_0_routed_fast.spef
    read_spef -corner slow $::env(RESULTS_DIR)/6_0_routed_slow.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_0_routed_fast.spef
}
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]

# hold at the SRAM data inputs
# The SRAM clock leads its registers by about 0.8 ns at slow, against a hold
# time of 0.95 ns, so the data inputs sit close to their hold limit. Any
# endpoint within 0.04 ns of it (ECO_HOLD_MARGIN) gets a delay cell at the
# pin. Their setup slack is over 5 ns.
# Path ends die with the next timing query, so the pins are read out first.
set hold_ends {}
if {[info exists ::env(ECO_HOLD_CLASSES)]} {
    # margins by endpoint class
    # ECO_HOLD_CLASSES pairs each class with its margin, as in "sram 0.06
    # register 0.07 port 0.07", in place of ECO_HOLD_MARGIN. SRAM inputs bind at
    # slow (input hold 1.08 ns, against 0.42 ns at fast) and registers at fast,
    # so each margin applies at every loaded corner. A class left out, and any
    # endpoint that is none of the three (an inferred clock-gating check or a
    # minimum delay), takes the register margin.
    set text $::env(ECO_HOLD_CLASSES)
    if {[catch {llength $text} words] || $words == 0 || $words % 2} {
        utl::error FLW 964 "eco: ECO_HOLD_CLASSES '$text' is not pairs of class and margin"
    }
    set margins [dict create]
    foreach {class margin} $text {
        if {$class ni {sram register port}} {
            utl::error FLW 964 "eco: unknown endpoint class '$class' in ECO_HOLD_CLASSES (sram, register, port)"
        }
        if {![string is double -strict $margin] || [dict exists $margins $class]} {
            utl::error FLW 964 "eco: margin '$margin' of class $class in ECO_HOLD_CLASSES"
        }
        dict set margins $class $margin
    }
    if {![dict exists $margins register]} {
        utl::error FLW 964 "eco: ECO_HOLD_CLASSES gives no register margin"
    }
    if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] == 0} {
        utl::error FLW 964 "eco: ECO_HOLD_CLASSES needs the corners in CORNERS"
    }
    foreach class {sram port other} {
        if {![dict exists $margins $class]} {
            dict set margins $class [dict get $margins register]
        }
    }
    set widest [tcl::mathfunc::max {*}[dict values $margins]]
    utl::info FLW 965 "eco: hold margins by class, [dict map {class margin} $margins {format %s $margin}]"

    # SRAM inputs by name
    set sram_inputs [dict create]
    foreach pin $macro_inputs {
        dict set sram_inputs [get_full_name $pin] 1
    }

    # port reference by corner
    # The routed SDC keeps the port budgets' reference register that the tree
    # stage picked over both of its corners, while the sign-off picks the
    # register nearest the mean arrival at each corner alone. With
    # ECO_PORT_REFERENCE_BY_CORNER set, a path from a port takes the difference
    # between the two registers' early arrivals at that corner, and a path to
    # a port the difference between their late ones, so that it is judged as
    # the sign-off will judge it.
    set shifts [dict create]
    if {[info exists ::env(ECO_PORT_REFERENCE_BY_CORNER)] && $::env(ECO_PORT_REFERENCE_BY_CORNER)} {
        source /opt/signoff/sdc.tcl
        set sdc [open $::env(RESULTS_DIR)/6_0_routed.sdc]
        set text [read $sdc]
        close $sdc
        set widest_shift 0.0
        foreach clock {clk apb_pclk} {
            set pattern {-clock \[get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
            if {![regexp -- [string map [list CLOCK $clock] $pattern] $text -> flow_reference]} {
                utl::error FLW 968 "eco: no port reference register of $clock in 6_0_routed.sdc"
            }
            set flow_vertex [lindex [[get_pins $flow_reference] vertices] 0]
            lassign [::clock_arrival::measure $clock] name pins means
            set rising [dict create]
            dict for {pin times} $pins {
                dict set rising [get_full_name $pin] [list $pin [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]]
            }
            foreach corner $::env(CORNERS) {
                set mean [dict get $means $corner]
                set ranked {}
                dict for {label entry} $rising {
                    lassign $entry pin times
                    if {![dict exists $times $clock $corner]} continue
                    lappend ranked [list [expr {abs([dict get $times $clock $corner] - $mean)}] $label $pin]
                }
                lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off reference pin
                foreach side {min max} {
                    set key [list $clock $corner rise]
                    set chosen [dict get [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] $key]
                    set kept [dict get [::clock_arrival::edges $flow_vertex rise $side] $key]
                    set shift [expr {[sta::time_sta_ui $chosen] - [sta::time_sta_ui $kept]}]
                    dict set shifts $clock $corner $side $shift
                    set widest_shift [expr {max($widest_shift, abs($shift))}]
                }
                utl::info FLW 969 [format "eco: port reference of %s at %s %s, early %+.4f and late %+.4f ns from the routed SDC's %s" \
                    $clock $corner $reference [dict get $shifts $clock $corner min] [dict get $shifts $clock $corner max] $flow_reference]
            }
        }
        set widest [expr {$widest + $widest_shift}]
    }

    # endpoints under their class margin at each corner
    # A library check at a cell that is no macro is a register's or a clock
    # gate's. The union keeps the order in which endpoints were first found.
    set found [dict create]
    set totals [dict create sram 0 register 0 port 0 other 0]
    foreach corner $::env(CORNERS) {
        set counts [dict create sram 0 register 0 port 0 other 0]
        foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $widest -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {[$pin is_top_level_port]} {
                set class port
            } elseif {[dict exists $sram_inputs $name]} {
                set class sram
            } elseif {[$path is_check] || [$path is_latch_check]} {
                set class register
            } else {
                set class other
            }
            set slack [get_property $path slack]
            if {[dict size $shifts]} {
                # an input's data counts from its reference, an output's hold limit too
                set start [get_property $path startpoint]
                if {[$start is_top_level_port] && [dict exists $shifts [get_name [get_property $path startpoint_clock]]]} {
                    set slack [expr {$slack + [dict get $shifts [get_name [get_property $path startpoint_clock]] $corner min]}]
                }
                if {$class eq "port" && [dict exists $shifts [get_name [get_property $path endpoint_clock]]]} {
                    set slack [expr {$slack - [dict get $shifts [get_name [get_property $path endpoint_clock]] $corner max]}]
                }
            }
            if {$slack >= [dict get $margins $class]} continue
            dict incr counts $class
            if {![dict exists $found $name]} {
                dict set found $name $pin
                dict incr totals $class
            }
        }
        utl::info FLW 966 "eco: hold targets at $corner by class, $counts"
    }
    utl::info FLW 967 "eco: hold targets at any corner by class, $totals"
    set hold_ends [dict values $found]
} else {
    set hold_margin 0.04
    if {[info exists ::env(ECO_HOLD_MARGIN)]} {
        set hold_margin $::env(ECO_HOLD_MARGIN)
    }
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
        lappend hold_ends [get_property $path endpoint]
    }
}
set hold_pins {}
foreach pin $hold_ends {
    if {[get_property $pin slack_max] < 1.0} {
        utl::warn FLW 972 "eco: [get_full_name $pin] has too little setup slack for a delay cell"
        continue
    }
    lappend hold_pins $pin
}

# hold on the core reset in shift
# Only the shift mode times rst_n as data, at a minimum input delay of 0, and
# the synchronizer's first stage misses hold there at fast by 0.03 ns. The
# flow's constraints are the functional ones, so this pin is named here.
lappend hold_pins [get_pins {u_core_reset.stage1$_DFF_P_/D}]

# pins over a slew or capacitance limit, with their value
proc violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 4
    set report [sta::redirect_string_end]
    set found {}
    foreach line [split $report \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name value]} {
            utl::error FLW 975 "eco: unread line '$line'"
        }
        lappend found [get_pins $name] $value
    }
    return $found
}

# slew elsewhere
# A weak gate driving a long net gets a buffer at its output.
set drivers {}
foreach {pin slew} [violators -max_slew] {
    if {[lsearch -exact $macro_inputs $pin] >= 0 || [lsearch -exact $macro_outputs $pin] >= 0} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} {
        lappend drivers $driver
    }
}

# capacitance elsewhere
# A gate over its load limit gets a buffer at its output too, such as a
# pass-through register whose net crosses the die.
foreach {pin load} [violators -max_capacitance] {
    if {[lsearch -exact $macro_outputs $pin] >= 0 || [lsearch -exact $drivers $pin] >= 0} continue
    lappend drivers $pin
}

# slew at the SRAM inputs
# The router's detours to the off-grid SRAM pins give their nets about 1.8
# times the load that placement estimated. Each net whose slew at an SRAM input
# is over 80% of the SRAM's limit of 0.595 ns gets a buffer beside the pins.
# A limit on the design tightens every pin's own.
set_max_transition 0.4 [current_design]
set slew_loads [dict create]
foreach {pin slew} [violators -max_slew] {
    if {[lsearch -exact $macro_inputs $pin] < 0 || [lsearch -exact $hold_pins $pin] >= 0} continue
    if {$slew > 0.8 * 0.595} {
        dict lappend slew_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
}

# load on the SRAM outputs
# The repair's buffers stand up to 290 um from the crowded pin band, so some
# read data outputs drive more than their limit of 64 fF. Each output over 80%
# of it gets a buffer beside the pin that drives the net's loads. The flow's
# constraints hold these pins to 25 fF, so the value is compared here.
set_max_capacitance 0.02 [current_design]
set loaded {}
foreach {pin load} [violators -max_capacitance] {
    if {[lsearch -exact $macro_outputs $pin] >= 0 && $load > 0.8 * 0.064} {
        lappend loaded $pin
    }
}

# the targets, by pin name
# Extraction leaves wires in the database that the detailed router reads back as
# non-orthogonal (DRT-1010) or as half a million violations, so the changes are
# made in a session of their own, on the database as routed.
proc names {pins} {
    return [lmap pin $pins {get_full_name $pin}]
}
set file [open $::env(RESULTS_DIR)/6_0_eco_targets.tcl w]
puts $file [list set hold_pins [names $hold_pins]]
puts $file [list set slew_groups [lmap pins [dict values $slew_loads] {names $pins}]]
puts $file [list set loaded_pins [names $loaded]]
puts $file [list set drive_pins [names $drivers]]
close $file
utl::info FLW 978 "eco: [llength $hold_pins] hold, [dict size $slew_loads] slew, [llength $loaded] load and [llength $drivers] drive targets"
