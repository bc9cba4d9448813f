# One corner and one mode a session: CLOCK_ODB, CLOCK_CORNER (slow, fast or
# typ), CLOCK_MODE, CLOCK_SDC and, for a routed database, CLOCK_SPEF with that
# corner's parasitics (CLOCK_NO_SPEF says why there are none). Writes every
# clock-tree pin to CLOCK_PINS and exits 1 where a pin's slew is over its limit
# or a figure can't be measured.

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $::corner $::mode: $message"
}

# libraries of the corner
set cells {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set srams {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cells $corner].lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $srams $corner].lib
}
read_db $::env(CLOCK_ODB)
foreach library $libraries {
    read_liberty $library
}

# Liberty's slew limit of each cell pin, else its library's default
# OpenSTA keeps these to itself, so they are read from the files.
set liberty_limits {}
foreach library $libraries {
    set file [open $library]
    set default ""
    set cell ""
    set pin ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
            set default $value
        } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
            set pin ""
            dict set liberty_limits $cell "" $default
        } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)} $line -> pin]} {
            continue
        } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
            dict set liberty_limits $cell $pin $value
        }
    }
    close $file
}
proc liberty_limit {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {![dict exists $::liberty_limits $cell]} {
        return ""
    }
    if {[dict exists $::liberty_limits $cell $name]} {
        return [dict get $::liberty_limits $cell $name]
    }
    return [dict get $::liberty_limits $cell ""]
}

# The SDC's clock-path slew limits are recorded as it is read.
set sdc_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set clock_path [expr {"-clock_path" in $args}]
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    set clocks [lmap object [lsearch -all -inline -glob [join [lsearch -all -inline -not -glob $args -*]] *_p_Clock] { get_name $object }]
    if {$clock_path && [llength $values]} {
        lappend ::sdc_limits [list [lindex $values 0] $clocks]
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics: the corner's extracted SPEF for a routed database, estimates only for a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CLOCK_SPEF)]} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        fail "no parasitics file $::env(CLOCK_SPEF)"
        exit 1
    }
    read_spef $::env(CLOCK_SPEF)
    puts "$corner $mode: parasitics from $::env(CLOCK_SPEF)"
} elseif {$routed} {
    fail "the database is routed, but [expr {[info exists ::env(CLOCK_NO_SPEF)] ? $::env(CLOCK_NO_SPEF) : "no SPEF was given"}]"
    exit 1
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "$corner $mode: parasitics estimated from placement"
}

# the tree of a clock port: buffers, inverters, gates and the clock pins they feed
proc tree {port} {
    set pins {}
    set nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set input [get_property $pin lib_pin_name]
            set stage [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] ? "buffer" : "gate"}]
            if {$stage eq "buffer" || ($master eq "sg13g2_slgcp_1" && $input eq "CLK")} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend pins [list $pin $stage] [list $output $stage]

                # the tree builder's dummy loads drive nothing
                set net [get_nets -quiet -of_objects $output]
                if {$net ni {"" NULL}} {
                    lappend nets $net
                }
            } elseif {[string match RM_IHPSG13_* $master]} {
                lappend pins [list $pin sram]
            } elseif {[get_property $pin is_register_clock]} {
                lappend pins [list $pin register]
            } else {
                lappend pins [list $pin other]
            }
        }
    }
    return $pins
}

# a pin's arrival, midway between early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

set listing [open $::env(CLOCK_PINS) w]
foreach clock {clk apb_pclk} {
    set sdc_limit ""
    foreach entry $sdc_limits {
        lassign $entry value clocks
        if {![llength $clocks] || $clock in $clocks} {
            set sdc_limit [expr {$sdc_limit eq "" ? $value : min($sdc_limit, $value)}]
        }
    }

    set registers {}
    set worst_margin ""
    set worst_slew 0.0
    set worst_pin ""
    set worst_sink 0.0
    set over 0
    set counts {buffer 0 gate 0 register 0 sram 0 other 0}
    foreach entry [tree $clock] {
        lassign $entry pin kind
        set name [get_full_name $pin]
        set slew [get_property $pin slew_max]
        set time [arrival $pin]
        dict incr counts $kind

        # the SDC's clock-path limit where it sets one, and Liberty's where that is lower
        set limit [liberty_limit $pin]
        if {$limit eq ""} {
            fail "$clock reaches $name, whose cell has no Liberty view"
            continue
        }
        if {$sdc_limit ne ""} {
            set limit [expr {min($limit, $sdc_limit)}]
        }
        puts $listing "$clock $kind $name [format %.4f $slew] [format %.4f $limit] [expr {$time eq "" ? "-" : [format %.4f $time]}]"
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        set margin [expr {$limit - $slew}]
        if {$worst_margin eq "" || $margin < [lindex $worst_margin 0]} {
            set worst_margin [list $margin $name $slew $limit]
        }
        if {$slew > $limit} {
            incr over
            if {$over <= 5} {
                fail [format "%s slew %.0f ps over the %.0f ps limit at %s" $clock [expr {$slew * 1000}] [expr {$limit * 1000}] $name]
            }
        }
        if {$kind in {register sram}} {
            set worst_sink [expr {max($worst_sink, $slew)}]
            if {$time eq ""} {
                fail "$clock reaches $name with no arrival"
                continue
            }
            dict set registers $kind $name $time
        }
    }

    if {![dict exists $registers register]} {
        fail "$clock reaches no register"
        continue
    }
    if {[dict get $counts buffer] == 0} {
        fail "$clock has no clock tree"
    }
    set times [dict values [dict get $registers register]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%s %s %s: %d registers, %d SRAMs, %d buffers, %d clock gates, %d other pins" $corner $mode $clock \
        [dict get $counts register] [dict get $counts sram] [expr {[dict get $counts buffer] / 2}] \
        [expr {[dict get $counts gate] / 2}] [dict get $counts other]]
    puts [format "%s %s %s: insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.0f ps" $corner $mode $clock \
        $earliest $latest $mean [expr {($latest - $earliest) * 1000}]]
    lassign $worst_margin margin margin_pin margin_slew margin_limit
    puts [format "%s %s %s: worst slew %.0f ps at %s, %.0f ps at a register or SRAM clock pin" $corner $mode $clock \
        [expr {$worst_slew * 1000}] $worst_pin [expr {$worst_sink * 1000}]]
    puts [format "%s %s %s: least slew margin %.0f ps at %s (%.0f ps of %.0f), %d pins over, limit %s" $corner $mode $clock \
        [expr {$margin * 1000}] $margin_pin [expr {$margin_slew * 1000}] [expr {$margin_limit * 1000}] $over \
        [expr {$sdc_limit eq "" ? "Liberty's max_transition, as the SDC sets no clock-path limit" :
            [format "the SDC's clock-path %.0f ps, or Liberty's where lower" [expr {$sdc_limit * 1000}]]}]]

    # The plan clocks every SRAM ahead of the registers around it.
    if {$clock eq "clk"} {
        if {[dict get $counts sram] != 8} {
            fail "$clock reaches [dict get $counts sram] SRAM clock pins, not 8"
        }
        if {[dict exists $registers sram]} {
            dict for {name time} [dict get $registers sram] {
                puts [format "%s %s %s: %s leads the mean register arrival by %.3f ns" $corner $mode $clock $name [expr {$mean - $time}]]
            }
        }
    }
}
close $listing

if {$failures} {
    exit 1
}
