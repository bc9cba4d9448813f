# The port paths of a routed layout (PORT_TRIAL_ODB, with the sign-off's
# CORNER.spef files in PORT_TRIAL_SPEF_DIR) at the speed grade's period, as
# laid out, without their delay cells and with one delay cell of each kind;
# the pt_out remedies; records and tables go to PORT_TRIAL_OUT. Each corner is
# timed in a session of its own (PORT_TRIAL_CORNER), as sign-off times them,
# so that the port reference is picked for that corner alone.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set script [file normalize [info script]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set out [file normalize [setting PORT_TRIAL_OUT [file join $root build port_window_trial]]]
set setup_aim [setting PORT_TRIAL_SETUP_AIM 0.2]
set hold_aim [setting PORT_TRIAL_HOLD_AIM 0.05]
set steps [setting PORT_TRIAL_STEPS {0.05 0.10 0.15 0.20 0.25 0.30}]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
file mkdir $out

# port groups
set input_groups {
    pt_in {^pt_in\[\d+\]$}
    dec_ready {^dec_ready$}
    slot_inputs {^slot_(valid|sof|data\[\d+\])$}
    apb_inputs {^apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\])$}
    scan_in_core {^scan_in\[[0-6]\]$}
    scan_in_apb {^scan_in\[7\]$}
    scan_en {^scan_en$}
    rst_n {^rst_n$}
}

# rst_n has no hold check in func and its paths are bounded regardless of the
# clock's latency, so its delay cells are only counted
set counted_only {rst_n}
set output_groups {
    pt_out {^pt_out\[\d+\]$}
    dec_outputs {^dec_(valid|sof|eof|rows|data\[\d+\])$}
    slot_ready {^slot_ready$}
    apb_outputs {^apb_(prdata\[\d+\]|pready|pslverr)$}
    scan_out_core {^scan_out\[[0-6]\]$}
    scan_out_apb {^scan_out\[7\]$}
}
proc group_of {groups port} {
    foreach {group pattern} $groups {
        if {[regexp $pattern $port]} {
            return $group
        }
    }
    return ""
}

# one delay cell of each kind in place of a port path's delay cells
set kinds {buf1 sg13g2_buf_1 sd1 sg13g2_dlygate4sd1_1 sd2 sg13g2_dlygate4sd2_1 sd3 sg13g2_dlygate4sd3_1}
set variants [list laid none {*}[dict keys $kinds]]

# sign-off derates on the clock: a capture register moved by x at a corner
# gains 0.95 x of setup and loses 1.05 x of hold
set early_derate 0.95
set late_derate 1.05

proc read_record {file} {
    set record {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {[llength $fields] > 1} {
            dict lappend record [lindex $fields 0] [lrange $fields 1 end]
        }
    }
    close $channel
    return $record
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return ""
    }
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc signed {value} {
    if {$value eq ""} {
        return -
    }
    return [format %+.3f $value]
}

# the tables, from the corners' records
proc write_tables {channel records} {
    set corners [dict keys $records]
    puts $channel "Port window trial on $::env(PORT_TRIAL_ODB)"
    puts $channel "parasitics $::env(PORT_TRIAL_SPEF_DIR), constraints [setting PORT_TRIAL_SDC flow/molding_tpd.sdc] with CORE_PERIOD $::env(CORE_PERIOD) and SCAN_APB_BUDGET $::env(SCAN_APB_BUDGET), mode func"
    puts $channel "corners timed, a session each: [join $corners {, }]"
    puts $channel ""

    # reference and scale
    puts $channel "Port reference by corner (the register nearest the mean, midway arrival) and the tree's scale against slow:"
    set scales {}
    foreach corner $corners {
        foreach row [dict get $records $corner reference] {
            lassign $row clock pin arrival mean scale
            dict set scales $corner $clock $scale
            puts $channel [format "  %-5s %-9s %-60s %.4f ns (mean %.4f ns), scale %.3f" $corner $clock $pin $arrival $mean $scale]
        }
    }
    if {[dict exists $records slow]} {
        set slow_offsets {}
        foreach row [dict get $records slow arrival] {
            lassign $row clock pin offset
            if {$clock eq "clk"} {
                dict set slow_offsets $pin $offset
            }
        }
        foreach corner $corners {
            if {$corner eq "slow"} continue
            set sum_xy 0.0
            set sum_xx 0.0
            foreach row [dict get $records $corner arrival] {
                lassign $row clock pin offset
                if {$clock ne "clk" || ![dict exists $slow_offsets $pin]} continue
                set x [dict get $slow_offsets $pin]
                set sum_xy [expr {$sum_xy + $x * $offset}]
                set sum_xx [expr {$sum_xx + $x * $x}]
            }
            puts $channel [format "  %-5s clk register offsets from the reference against slow's, least-squares slope %.3f (the table uses the mean's scale)" \
                $corner [expr {$sum_xy / $sum_xx}]]
        }
    }
    puts $channel ""

    # delay cells by kind
    set ::cell_delay {}
    puts $channel "Delay of one delay cell on the port path (cell arc on the timed path, ns, median and range over the port paths that carry one):"
    foreach corner $corners {
        foreach row [dict get $records $corner cell] {
            lassign $row variant side delays
            if {![llength $delays]} continue
            puts $channel [format "  %-5s %-5s %-3s %.3f (%.3f to %.3f) over %d paths" $corner $variant $side [median $delays] \
                [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [llength $delays]]
            dict set ::cell_delay $corner $variant $side [median $delays]
        }
    }
    puts $channel ""

    # a) worst slack by group
    puts $channel "a) Worst slack by port group, ns: setup at slow and hold at each corner, as laid out and with the port path's"
    puts $channel "   delay cells timed at zero delay (the cell's arc annotated to 0 in the timer; its input pin load and output slew stay)."
    set hold_corners [lmap corner {fast typ slow} { if {[dict exists $records $corner]} { set corner } else continue }]
    set header [format "  %-14s %-24s %-24s" group "setup slow laid" "setup slow none"]
    foreach corner $hold_corners {
        append header [format " %-22s %-22s" "hold $corner laid" "hold $corner none"]
    }
    puts $channel $header
    foreach {group pattern} [concat $::input_groups $::output_groups] {
        if {$group in $::counted_only} continue
        set line [format "  %-14s" $group]
        foreach {corner side} [list slow max {*}[concat {*}[lmap corner $hold_corners { list $corner min }]]] {
            foreach variant {laid none} {
                set worst ""
                if {[dict exists $records $corner]} {
                    foreach row [concat [dict get $records $corner input] [dict get $records $corner output]] {
                        lassign $row row_variant row_side port
                        if {$row_variant ne $variant || $row_side ne $side || [lindex $row 3] ne $group} continue
                        set slack [lindex $row 5]
                        if {$worst eq "" || $slack < [lindex $worst 0]} {
                            set worst [list $slack $port]
                        }
                    }
                }
                set width [expr {$side eq "max" ? 24 : 22}]
                if {$worst eq ""} {
                    append line [format " %-${width}s" "not timed"]
                } else {
                    append line [format " %-${width}s" "[signed [lindex $worst 0]] [lindex $worst 1]"]
                }
            }
        }
        puts $channel $line
    }
    puts $channel ""

    # b) windows
    if {![dict exists $records slow]} {
        puts $channel "b) Windows need the slow session."
        return
    }
    puts $channel "b) Input windows, ns. Setup at slow and hold at each corner timed with each port path's delay cells as laid out"
    puts $channel "   (laid), at zero delay (none), or the first cell from the port on each branch swapped for one cell of a kind and the"
    puts $channel "   rest at zero (buf1 sg13g2_buf_1, sd1 sg13g2_dlygate4sd1_1, sd2 sg13g2_dlygate4sd2_1, sd3 sg13g2_dlygate4sd3_1)."
    puts $channel "   'now' is the worst timed slack with the registers where they are, and 'meet' counts the paths that keep setup"
    puts $channel "   $::setup_aim and hold $::hold_aim there. ESTIMATES from there: with the capturing register (or clock gate) at the"
    puts $channel "   reference, setup S0 = S - 0.95 d at slow and hold H0 = H + 1.05 d at each corner (d its offset from the reference,"
    puts $channel "   midway arrival), worst over the group's paths. The window is the range of the register's offset at slow in which"
    puts $channel "   setup keeps $::setup_aim and hold $::hold_aim at every corner timed, a move of x at slow being x times the corner's"
    puts $channel "   scale there. A group whose paths carry no delay cell as laid out takes the cell's median delay from the other"
    puts $channel "   paths (marked e). Crossings between the clocks are left out, since their bound counts no clock latency."
    set header [format "  %-13s %-5s %-16s %-12s %-7s" group delay "offsets now" "setup now" "meet"]
    foreach corner $hold_corners {
        append header [format " %-9s" "hold $corner"]
    }
    append header [format " %-8s" S0]
    foreach corner $hold_corners {
        append header [format " %-8s" "H0 $corner"]
    }
    append header [format " %-22s %s" window binding]
    puts $channel $header
    foreach {group pattern} $::input_groups {
        if {$group in $::counted_only} continue
        set offsets {}
        foreach row [dict get $records slow input] {
            if {[lindex $row 0] eq "laid" && [lindex $row 1] eq "max" && [lindex $row 3] eq $group} {
                lappend offsets [lindex $row 6]
            }
        }
        if {![llength $offsets]} {
            puts $channel [format "  %-13s not timed in func" $group]
            continue
        }
        set now [format "%+.3f to %+.3f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        foreach variant $::variants {
            set low -1e9
            set high 1e9
            set binding "-"
            set figures [dict create S0 "" setup ""]
            set estimated 0
            set paths {}
            foreach corner $corners {
                foreach side {max min} {
                    if {$side eq "max" && $corner ne "slow"} continue
                    foreach row [dict get $records $corner input] {
                        lassign $row row_variant row_side port row_group endpoint slack offset cells
                        if {$row_variant ne $variant || $row_side ne $side || $row_group ne $group} continue

                        # a crossing's bound counts no clock latency
                        if {[lindex $row 9] ne [lindex $row 13]} continue
                        if {$variant ni {laid none} && $cells == 0} {
                            # no cell of this kind timed on the path: the median delay of the cell elsewhere
                            set delay [dict get $::cell_delay $corner $variant $side]
                            set slack [expr {$side eq "max" ? $slack - $delay : $slack + $delay}]
                            set estimated 1
                        }
                        set key [list $port $endpoint]
                        set aim [expr {$side eq "max" ? $::setup_aim : $::hold_aim}]
                        if {$slack < $aim} {
                            dict set paths $key 0
                        } elseif {![dict exists $paths $key]} {
                            dict set paths $key 1
                        }
                        set scale [dict get $scales $corner [lindex $row 9]]
                        set column [expr {$side eq "max" ? "setup" : "hold $corner"}]
                        if {![dict exists $figures $column] || [dict get $figures $column] eq "" || $slack < [dict get $figures $column]} {
                            dict set figures $column $slack
                        }
                        if {$side eq "max"} {
                            set at_reference [expr {$slack - $::early_derate * $offset}]
                            set bound [expr {($::setup_aim - $at_reference) / $::early_derate}]
                            if {$bound > $low} {
                                set low $bound
                            }
                            if {[dict get $figures S0] eq "" || $at_reference < [dict get $figures S0]} {
                                dict set figures S0 $at_reference
                            }
                        } else {
                            set at_reference [expr {$slack + $::late_derate * $offset}]
                            set bound [expr {($at_reference - $::hold_aim) / ($::late_derate * $scale)}]
                            if {$bound < $high} {
                                set high $bound
                                set binding "hold $corner $port"
                            }
                            if {![dict exists $figures "H0 $corner"] || $at_reference < [dict get $figures "H0 $corner"]} {
                                dict set figures "H0 $corner" $at_reference
                            }
                        }
                    }
                }
            }

            # a setup bound more than a period away is shown open
            set from open
            if {$low >= -$::env(CORE_PERIOD)} {
                set from [format %+.3f $low]
            }
            set window [format "none (%+.3f > %+.3f)" $low $high]
            if {$low <= $high} {
                set window "$from to [format %+.3f $high]"
            }
            set mark [expr {$estimated ? "e" : ""}]
            set met [llength [lmap {key value} $paths { if {$value} { set key } else continue }]]
            set line [format "  %-13s %-5s %-16s %-12s %-7s" $group $variant$mark $now [signed [dict get $figures setup]] "$met/[dict size $paths]"]
            foreach corner $hold_corners {
                append line [format " %-9s" [signed [expr {[dict exists $figures "hold $corner"] ? [dict get $figures "hold $corner"] : ""}]]]
            }
            append line [format " %-8s" [signed [dict get $figures S0]]]
            foreach corner $hold_corners {
                append line [format " %-8s" [signed [expr {[dict exists $figures "H0 $corner"] ? [dict get $figures "H0 $corner"] : ""}]]]
            }
            append line [format " %-22s %s" $window $binding]
            puts $channel $line
        }
    }
    puts $channel ""

    # model check
    puts $channel "   The estimate against the timer: each input group's capturing registers moved by -0.1 and +0.1 ns at slow"
    puts $channel "   (times the corner's scale), the group's worst slack moved by, ns (the estimate: setup 0.095, hold 0.105 times the scale):"
    foreach corner $corners {
        foreach row [dict get $records $corner probe] {
            lassign $row group side earlier later count
            puts $channel [format "  %-5s %-13s %-3s earlier %+.4f later %+.4f (%d clock pins)" $corner $group $side $earlier $later $count]
        }
    }
    puts $channel ""

    # c) pt_out
    puts $channel "c) pt_out, ns: the worst bit's setup at slow and hold at each corner for each remedy, timed in the timer on the"
    puts $channel "   layout's wires (masters swapped, or delays annotated; 'stage 2 at its pin' and the leaf moves are ESTIMATES)."
    puts $channel "   The last columns follow the bit that is worst at setup as laid out."
    set remedies {}
    set first ""
    foreach row [dict get $records slow remedy] {
        if {[lindex $row 0] ni $remedies} {
            lappend remedies [lindex $row 0]
        }
        if {[lindex $row 0] eq [lindex $remedies 0] && [lindex $row 1] eq "max" && ($first eq "" || [lindex $row 3] < [lindex $first 1])} {
            set first [list [lindex $row 2] [lindex $row 3]]
        }
    }
    set header [format "  %-30s %-24s" remedy "setup slow"]
    foreach corner $hold_corners {
        append header [format " %-24s" "hold $corner"]
    }
    append header [format " %-10s" "[lindex $first 0] setup"]
    foreach corner $hold_corners {
        append header [format " %-9s" "hold $corner"]
    }
    puts $channel $header
    foreach remedy $remedies {
        set line [format "  %-30s" $remedy]
        foreach {corner side} [list slow max {*}[concat {*}[lmap corner $hold_corners { list $corner min }]]] {
            set worst ""
            foreach row [dict get $records $corner remedy] {
                lassign $row row_remedy row_side port slack
                if {$row_remedy ne $remedy || $row_side ne $side} continue
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack $port]
                }
            }
            append line [format " %-24s" [expr {$worst eq "" ? "-" : "[signed [lindex $worst 0]] [lindex $worst 1]"}]]
        }
        foreach {corner side} [list slow max {*}[concat {*}[lmap corner $hold_corners { list $corner min }]]] {
            set slack ""
            foreach row [dict get $records $corner remedy] {
                if {[lrange $row 0 2] eq [list $remedy $side [lindex $first 0]]} {
                    set slack [lindex $row 3]
                }
            }
            append line [format " %-[expr {$side eq "max" ? 10 : 9}]s" [signed $slack]]
        }
        puts $channel $line
    }
    puts $channel ""
    puts $channel "   pt_out paths as laid out at slow (setup), ns: register clock offset from the reference (midway), clock to"
    puts $channel "   output, repeaters, wires, output buffer, and stage 1 to stage 2 setup slack; median (range) over the bits, then the"
    puts $channel "   five worst bits with their cells from the register on."
    set names {offset "clock to output" repeaters wires "output buffer" "stage 1 to stage 2 setup" "register to pin, um"}
    set bit_rows [lsort -real -index 1 [dict get $records slow pt_out_bit]]
    foreach name $names index {2 3 4 5 6 7 9} {
        set values [lmap row $bit_rows { lindex $row $index }]
        puts $channel [format "    %-26s %.3f (%.3f to %.3f)" $name [median $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set repeated 0
    foreach row $bit_rows {
        if {[llength [lindex $row 8]] > 1} {
            incr repeated
        }
    }
    puts $channel "    bits with a repeater: $repeated of [llength $bit_rows]"
    foreach row [lrange $bit_rows 0 4] {
        lassign $row bit slack offset clock_to_output repeaters wires driver stage
        puts $channel [format "    %-12s slack %+.3f  offset %+.3f  clock to output %.3f  repeaters %.3f  wires %.3f  output buffer %.3f  stage 1 to 2 %+.3f  %.0f um from its pin  (%s)" \
            $bit $slack $offset $clock_to_output $repeaters $wires $driver $stage [lindex $row 9] [lindex $row 8]]
    }
    puts $channel ""

    # hold cells
    puts $channel "Hold cells on input-port paths by group and master: the delay cells reached from the port through buffers and"
    puts $channel "delay cells only (its own chain), and those that the timed paths from the port cross beyond logic (shared)."
    foreach row [dict get $records slow chain_count] {
        lassign $row group master own shared
        puts $channel [format "  %-13s %-22s own %4d  shared %4d" $group $master $own $shared]
    }
}

if {![info exists ::env(PORT_TRIAL_CORNER)]} {
    foreach name {PORT_TRIAL_ODB PORT_TRIAL_SPEF_DIR} {
        if {![info exists ::env($name)]} {
            error "port window trial: $name is not set"
        }
    }

    # the speed grade's period and chain 7 budget, as its flow reads them
    foreach {name value} [split [exec [file join $root scripts flow_settings.sh] \
            [file join $root four_lane_175 config.mk] CORE_PERIOD SCAN_APB_BUDGET] "=\n"] {
        if {$value eq ""} {
            error "port window trial: four_lane_175/config.mk sets no $name"
        }
        set ::env($name) $value
    }
    set records {}
    foreach corner [setting PORT_TRIAL_CORNERS {slow typ fast}] {
        set ::env(PORT_TRIAL_CORNER) $corner
        set log [file join $out $corner.log]
        puts "port window trial: $corner, log $log"
        if {[catch {exec openroad -exit -no_init -threads [sta::thread_count] $script >& $log} message]} {
            puts [exec tail -n 20 $log]
            error "port window trial: the $corner session failed: $message"
        }
        dict set records $corner [read_record [file join $out $corner.tsv]]
        if {![dict exists $records $corner end]} {
            error "port window trial: the $corner record ends early"
        }

        # typical and fast move the leaves by the tree's scale against slow
        if {$corner eq "slow"} {
            foreach row [dict get $records slow reference] {
                set ::env(PORT_TRIAL_SLOW_MEAN_[string toupper [lindex $row 0]]) [lindex $row 3]
            }
        }
    }
    unset ::env(PORT_TRIAL_CORNER)
    set channel [open [file join $out port_window_trial.rpt] w]
    write_tables $channel $records
    close $channel
    write_tables stdout $records
    exit
}

set corner $::env(PORT_TRIAL_CORNER)
if {![dict exists $corner_names $corner]} {
    error "port window trial: PORT_TRIAL_CORNER is $corner, not slow, typ or fast"
}
foreach name {CORE_PERIOD SCAN_APB_BUDGET} {
    if {![info exists ::env($name)]} {
        error "port window trial: $name is not set, so the constraints would take the base's period"
    }
}
set corner_name [dict get $corner_names $corner]
set spef [file join $::env(PORT_TRIAL_SPEF_DIR) $corner_name.spef]
set sdc [file join $root [setting PORT_TRIAL_SDC flow/molding_tpd.sdc]]
foreach file [list $::env(PORT_TRIAL_ODB) $spef $sdc] {
    if {![file exists $file]} {
        error "port window trial: no file $file"
    }
}
set record [open [file join $out $corner.tsv] w]
proc record {args} {
    puts $::record [join $args \t]
    flush $::record
}

# libraries of the corner
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
}
read_db $::env(PORT_TRIAL_ODB)
read_spef $spef

# constraints as sign-off reads them
# The flow's switch would leave test_mode and scan_en free; sign-off holds them.
# The SPEF is read again after the SDC, whose arrivals fix each net's reduced
# model before the port loads are set.
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $root
source $sdc
cd $out
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
puts [format "port window trial %s: worst setup %+.4f ns, worst hold %+.4f ns" $corner \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
record corner $corner $corner_name
record worst [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]

# a pin's arrival midway between early and late, in ns
proc midway {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# port references and the registers' offsets from them
# A leaf moved by x at slow is taken to move by x times the ratio of the
# clock's mean arrival here to that at slow, since both scale with the tree's
# cells.
set references {}
foreach clock {clk apb_pclk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        error "port window trial: [llength $chosen] port references of $clock"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set reference [midway $pin]
    dict set references $clock $reference
    set mean [mean_clock_arrival $clock]
    if {$corner eq "slow"} {
        set scale 1.0
    } else {
        set name PORT_TRIAL_SLOW_MEAN_[string toupper $clock]
        if {![info exists ::env($name)]} {
            error "port window trial: $corner needs $name, the slow session's mean arrival"
        }
        set scale [expr {$mean / $::env($name)}]
    }
    dict set scales $clock $scale
    record reference $clock [get_full_name $pin] $reference $mean $scale
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin times} $pins {
        record arrival $clock [get_full_name $pin] [expr {[midway $pin] - $reference}]
    }
}

# delay cells of each port's own path
# From an input, the cells reached through buffers and delay cells only; the
# first on each branch is the top one. To an output, those passed going back
# to the register or gate that drives it.
set block [ord::get_db_block]
proc is_delay {inst} {
    return [expr {[string match sg13g2_dlygate* [[$inst getMaster] getName]] || [regexp {^(eco_)?hold} [$inst getName]]}]
}
proc is_buffer {inst} {
    return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match clk* [$inst getName]]}]
}
proc input_chain {net top} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_delay $inst]} {
            lappend cells [list [$inst getName] [[$inst getMaster] getName] $top]
            lappend cells {*}[input_chain [[$inst findITerm X] getNet] 0]
        } elseif {[is_buffer $inst]} {
            lappend cells {*}[input_chain [[$inst findITerm X] getNet] $top]
        }
    }
    return $cells
}
proc output_chain {net} {
    set cells {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || !([is_delay $driver] || [is_buffer $driver])} {
            return $cells
        }
        if {[is_delay $driver]} {
            lappend cells [list [$driver getName] [[$driver getMaster] getName] 0]
        }
        set net [[$driver findITerm A] getNet]
    }
}
set chains {}
set ports {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set group [group_of $input_groups $port]
    if {$group ne ""} {
        dict set chains $port [input_chain [$bterm getNet] 1]
        dict set ports $port [list input $group]
        continue
    }
    set group [group_of $output_groups $port]
    if {$group ne ""} {
        dict set chains $port [output_chain [$bterm getNet]]
        dict set ports $port [list output $group]
    }
}
set own {}
dict for {port cells} $chains {
    foreach cell $cells {
        dict set own [lindex $cell 0] $port
    }
}

# a clock pin's midway arrival less its clock's reference
set midways {}
proc offset {pin clock} {
    set name [get_full_name $pin]
    if {![dict exists $::midways $name]} {
        dict set ::midways $name [midway $pin]
    }
    return [expr {[dict get $::midways $name] - [dict get $::references $clock]}]
}

# {pin arrival} along a path, read at once, since a path end dies with the
# next timing query
proc path_points {path_end} {
    return [lmap point [get_property $path_end points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }]
}

# the delay cells on a path, with the delay of each
proc path_cells {points} {
    set cells {}
    set previous {}
    foreach point $points {
        lassign $point name arrival
        if {[regexp {^(.*)/X$} $name -> inst] && [lindex $previous 0] eq "$inst/A"} {
            set db_inst [[ord::get_db_block] findInst $inst]
            if {$db_inst ne "NULL" && [is_delay $db_inst]} {
                lappend cells [list $inst [expr {$arrival - [lindex $previous 1]}]]
            }
        }
        set previous [list $name $arrival]
    }
    return $cells
}

# the clock pin of the register or gate whose output starts a path
proc launch_clock_pin {output} {
    set pins [get_pins -of_objects [get_cells -of_objects [get_pins $output]] -filter "lib_pin_name == CLK"]
    if {[llength $pins] != 1} {
        error "port window trial: no clock pin beside $output"
    }
    return $pins
}

# the worst path to each endpoint of an input, the worst path of an output
# A row: variant side port group endpoint slack offset cells cell_delay
# clock other other_delay clock_pin launch_clock other_names. The offset is
# the capturing (input) or launching (output) clock pin's midway arrival less
# the reference's; cells and cell_delay count the port's own delay cells on
# the path, other the delay cells of other nets that it crosses.
proc time_ports {variant sides {only {}}} {
    set rows {}
    dict for {port entry} $::ports {
        lassign $entry direction group
        if {$group in $::counted_only || ([llength $only] && $group ni $only)} continue
        foreach side $sides {
            if {$direction eq "input"} {
                set path_ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
            } else {
                set path_ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
            }
            set found {}
            foreach path_end $path_ends {
                set launch_clock [get_name [get_property $path_end startpoint_clock]]
                if {$direction eq "input"} {
                    set clock_pin [get_full_name [get_property $path_end endpoint_clock_pin]]
                    set endpoint [get_full_name [get_property $path_end endpoint]]
                    set clock [get_name [get_property $path_end endpoint_clock]]
                } else {
                    set endpoint [get_full_name [get_property $path_end startpoint]]
                    set clock $launch_clock
                    set clock_pin ""
                }
                lappend found [list $endpoint $clock_pin $clock $launch_clock [get_property $path_end slack] [path_points $path_end]]
            }
            foreach entry $found {
                lassign $entry endpoint clock_pin clock launch_clock slack points
                if {$clock_pin eq ""} {
                    set clock_pin [get_full_name [launch_clock_pin $endpoint]]
                }
                set cells 0
                set cell_delay 0.0
                set other_names {}
                set other_delay 0.0
                foreach cell [path_cells $points] {
                    lassign $cell inst delay
                    if {[dict exists $::own $inst] && [dict get $::own $inst] eq $port} {
                        if {$variant eq "none" || [dict exists $::zeroed $inst]} continue
                        incr cells
                        set cell_delay [expr {$cell_delay + $delay}]
                    } else {
                        lappend other_names $inst
                        set other_delay [expr {$other_delay + $delay}]
                    }
                }
                set row [list $variant $side $port $group $endpoint $slack \
                    [offset [get_pins $clock_pin] $clock] $cells $cell_delay $clock [llength $other_names] $other_delay \
                    $clock_pin $launch_clock $other_names]
                record $direction {*}$row
                lappend rows $row
            }
        }
    }
    return $rows
}

# as laid out
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set zeroed {}
set laid_rows [time_ports laid $sides]
set rows $laid_rows

# hold cells by group and master
# Shared cells are counted once for each group whose timed paths cross them.
if {$corner eq "slow"} {
    set counts {}
    dict for {port cells} $chains {
        lassign [dict get $ports $port] direction group
        if {$direction ne "input"} continue
        foreach cell $cells {
            dict incr counts [list $group [lindex $cell 1] own]
        }
    }
    set shared {}
    foreach row $rows {
        set group [lindex $row 3]
        foreach inst [lindex $row 14] {
            dict set shared [list $group $inst] [[$block findInst $inst] getMaster]
        }
    }
    dict for {key master} $shared {
        dict incr counts [list [lindex $key 0] [$master getName] shared]
    }
    foreach {group pattern} $input_groups {
        foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1} {
            set own_count [expr {[dict exists $counts [list $group $master own]] ? [dict get $counts [list $group $master own]] : 0}]
            set shared_count [expr {[dict exists $counts [list $group $master shared]] ? [dict get $counts [list $group $master shared]] : 0}]
            if {$own_count || $shared_count} {
                record chain_count $group $master $own_count $shared_count
            }
        }
    }
}

proc clear_annotations {} {
    sta::remove_delay_slew_annotations
    sta::delays_invalid
}

# without the port paths' delay cells
# Each own cell's arc is annotated to zero delay, so the driver keeps its
# load and the cell's output slew is still computed from its input.
proc zero_cell {inst} {
    set_assigned_delay -cell -from [get_pins $inst/A] -to [get_pins $inst/X] 0
}
dict for {inst port} $own {
    zero_cell $inst
}
time_ports none $sides
clear_annotations

# one delay cell of a kind
# The top cell of each input branch takes the kind's master and the cells
# behind it are annotated to zero, so each path crosses exactly one.
set masters {}
dict for {port cells} $chains {
    if {[lindex [dict get $ports $port] 0] ne "input"} continue
    foreach cell $cells {
        lassign $cell inst master top
        if {$top} {
            dict set masters $inst $master
        } else {
            dict set zeroed $inst 1
        }
    }
}
foreach {kind master} $kinds {
    dict for {inst original} $masters {
        replace_cell $inst $master
    }
    dict for {inst value} $zeroed {
        zero_cell $inst
    }
    set rows [time_ports $kind $sides [dict keys $input_groups]]
    foreach side $sides {
        set delays {}
        foreach row $rows {
            if {[lindex $row 1] eq $side && [lindex $row 7] == 1} {
                lappend delays [lindex $row 8]
            }
        }
        record cell $kind $side $delays
    }
    clear_annotations
}
dict for {inst original} $masters {
    replace_cell $inst $original
}
set zeroed {}

# a clock pin's wire arcs, to move its arrival
proc clock_wires {pins} {
    set wires {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "wire"} continue
            foreach arc [$edge timing_arcs] {
                lassign [$edge arc_delays $arc] early late
                lappend wires [list [$edge from_pin] $pin [$arc to_edge_name] [expr {$early * 1e9}] [expr {$late * 1e9}]]
            }
        }
        $edges finish
    }
    return $wires
}
proc move_clock_pins {wires shift} {
    foreach wire $wires {
        lassign $wire from to edge early late
        set_assigned_delay -net -from $from -to $to -$edge -min [expr {$early + $shift}]
        set_assigned_delay -net -from $from -to $to -$edge -max [expr {$late + $shift}]
    }
}

# the estimate against the timer
# Each input group's capturing registers move 0.1 ns earlier and later at
# slow (scaled here), and the group's worst slack is read again. Clock gates
# stay, since the registers behind a moved gate would move twice.
foreach {group pattern} $input_groups {
    set pins {}
    set worst {}
    foreach row $laid_rows {
        lassign $row variant side port row_group endpoint slack
        if {$row_group ne $group || [lindex $row 9] ne [lindex $row 13]} continue
        if {[string match sg13g2_slgcp* [get_property [get_cells -of_objects [get_pins [lindex $row 12]]] ref_name]]} continue
        lappend pins [lindex $row 12]
        if {![dict exists $worst $side] || $slack < [dict get $worst $side]} {
            dict set worst $side $slack
        }
    }
    if {![llength $pins]} continue
    set pins [lsort -unique $pins]
    set wires [clock_wires [lmap pin $pins { get_pins $pin }]]
    set moved {}
    foreach shift {-0.1 0.1} {
        move_clock_pins $wires [expr {$shift * [dict get $scales clk]}]
        set least {}
        foreach row [time_ports probe $sides [list $group]] {
            lassign $row variant side port row_group endpoint slack
            if {[lindex $row 9] ne [lindex $row 13] || [lindex $row 12] ni $pins} continue
            if {![dict exists $least $side] || $slack < [dict get $least $side]} {
                dict set least $side $slack
            }
        }
        dict for {side slack} $least {
            dict set moved $side $shift [expr {$slack - [dict get $worst $side]}]
        }
        clear_annotations
    }
    dict for {side shifts} $moved {
        record probe $group $side [dict get $shifts -0.1] [dict get $shifts 0.1] [llength $pins]
    }
}

# pt_out remedies
# Each bit's register drives a repeater or more, then the output buffer at the
# pin. The masters are swapped on the layout's wires; 'pin' is stage 2 at its
# pin, estimated as the repeaters and their wires at zero delay with the
# output buffer's input slew set to that at the register's output.
set bits [get_ports {pt_out[*]}]
proc pt_out_cells {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set found {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "port window trial: no driver on $port's path"
        }
        set inst [$driver getInst]
        lappend found [list [$inst getName] [[$inst getMaster] getName] [[$driver getMTerm] getName]]
        if {![is_buffer $inst] && ![is_delay $inst]} {
            return $found
        }
        set net [[$inst findITerm A] getNet]
    }
}
set driver_cells {}
set repeater_cells {}
set registers {}
foreach bit $bits {
    set cells [pt_out_cells [get_full_name $bit]]
    lappend driver_cells [lindex $cells 0 0]
    lappend registers [lindex $cells end]
    foreach cell [lrange $cells 1 end-1] {
        lappend repeater_cells [lindex $cell 0]
    }
}
proc time_pt_out {remedy} {
    foreach side $::sides_all {
        foreach bit $::bits {
            set path_end [lindex [find_timing_paths -to $bit -path_delay $side -group_path_count 1] 0]
            record remedy $remedy $side [get_full_name $bit] [get_property $path_end slack]
        }
    }
}
set sides_all {max min}
time_pt_out "as laid out"

# path parts at slow
# A row: bit slack offset clock_to_output repeaters wires output_buffer
# stage_1_to_stage_2_setup cells distance, the last from the register's
# origin to the pin's centre in um, along x and y
if {$corner eq "slow"} {
    foreach bit $bits {
        set path_end [lindex [find_timing_paths -to $bit -path_delay max -group_path_count 1] 0]
        set slack [get_property $path_end slack]
        set points [path_points $path_end]
        set launch [launch_clock_pin [lindex $points 0 0]]
        set previous [lindex $points 0 1]
        set repeaters 0.0
        set wires 0.0
        set cells {}
        foreach point [lrange $points 1 end] {
            lassign $point name arrival
            if {[regexp {^(.*)/X$} $name -> inst]} {
                lappend cells [get_property [get_cells $inst] ref_name]
                if {$inst in $driver_cells} {
                    set driver [expr {$arrival - $previous}]
                } else {
                    set repeaters [expr {$repeaters + $arrival - $previous}]
                }
            } else {
                set wires [expr {$wires + $arrival - $previous}]
            }
            set previous $arrival
        }
        set data [get_pins -of_objects [get_cells -of_objects $launch] -filter "lib_pin_name == D"]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $launch]] getLocation] x y
        set pin [[$block findBTerm [get_full_name $bit]] getBBox]
        set distance [ord::dbu_to_microns [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]]
        record pt_out_bit [get_full_name $bit] $slack [offset $launch clk] \
            [expr {[lindex $points 0 1] - [get_property $launch arrival_max_rise]}] \
            $repeaters $wires $driver [get_property $data slack_max] [join $cells " "] $distance
    }
}

# stronger cells on the layout's wires
proc swap {cells master} {
    set originals {}
    foreach cell $cells {
        dict set originals $cell [[[[ord::get_db_block] findInst $cell] getMaster] getName]
        replace_cell $cell $master
    }
    return $originals
}
proc restore {originals} {
    dict for {cell master} $originals {
        replace_cell $cell $master
    }
}
foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    set originals [swap $driver_cells $master]
    time_pt_out "output buffer $master"
    restore $originals
}
foreach master {sg13g2_buf_4 sg13g2_buf_8} {
    set originals [swap $repeater_cells $master]
    time_pt_out "repeater $master"
    restore $originals
}
set originals [concat [swap $repeater_cells sg13g2_buf_8] [swap $driver_cells sg13g2_buf_4]]
time_pt_out "repeater buf_8, output buf_4"
restore $originals

# an earlier leaf
set wires [clock_wires [lmap register $registers { launch_clock_pin "[lindex $register 0]/[lindex $register 2]" }]]
foreach step $steps {
    move_clock_pins $wires [expr {-$step * [dict get $scales clk]}]
    time_pt_out [format "leaf %.2f ns earlier at slow" $step]
    clear_annotations
}

# stage 2 at its pin
# This comes last, since removing a slew set on a pin left it in force for
# the next timing.
foreach bit $bits driver $driver_cells {
    set input [get_pins $driver/A]
    set path_end [lindex [find_timing_paths -to $bit -path_delay max -group_path_count 1] 0]
    set register_output [get_pins [lindex [path_points $path_end] 0 0]]
    foreach side {min max} {
        foreach edge {rise fall} {
            set_assigned_transition -$edge -$side [get_property $register_output slew_${side}_$edge] $input
        }
    }
}
foreach cell $repeater_cells {
    zero_cell $cell
}
proc zero_wires {driver} {
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set_assigned_delay -net -from $driver -to $load 0
    }
}
foreach register $registers {
    zero_wires [get_pins "[lindex $register 0]/[lindex $register 2]"]
}
foreach cell $repeater_cells {
    zero_wires [get_pins $cell/X]
}
time_pt_out "stage 2 at its pin"
clear_annotations

record end done
close $record
