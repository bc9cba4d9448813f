# Setup sizing on the sign-off's extraction of a routed database. The cells
# chosen here are swapped and routed by edit.tcl in a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SETUP_ECO_ODB)
set block [ord::get_db_block]

# parasitics
# SETUP_ECO_PARASITICS names a folder of the sign-off's SPEF files, one a
# corner, of this very database.
foreach corner {slow fast} {
    set spef [glob -nocomplain -directory $::env(SETUP_ECO_PARASITICS) ${corner}_*.spef]
    if {[llength $spef] != 1} {
        utl::error FLW 1010 "setup: [llength $spef] SPEF files for corner $corner in $::env(SETUP_ECO_PARASITICS), one expected"
    }
    log_cmd read_spef -corner $corner [lindex $spef 0]
}

# constraints as the sign-off reads them
# The routed SDC leaves the test ports free and keeps the port references of
# the flow's estimates, so the functional SDC is read again here, with the
# period and scan budget of the configuration, on these parasitics.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
source $::env(SDC_FILE)

set margin $::env(SETUP_ECO_MARGIN)
set hold_floor $::env(SETUP_ECO_HOLD_FLOOR)

# worst slack and count under a margin at one corner
proc worst {scene side} {
    set worst 1e9
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
# endpoints under a limit at slow, those of register paths apart
# A path from or to a port takes its own remedy (the port plan), so the
# register paths are counted and reported on their own as well.
proc under {limit} {
    set all 0
    set registers 0
    set worst 1e9
    foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
        incr all
        if {[[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]} continue
        incr registers
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return [list $all $registers $worst]
}
proc violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    regexp -all -- {VIOLATED} [sta::redirect_string_end]
}
proc figures {label} {
    lassign [under 0.0] failing failing_registers
    lassign [under $::margin] low low_registers worst_register
    set worst_register [expr {$low_registers ? [format %.4f $worst_register] : "over the margin"}]
    utl::info FLW 1011 [format "setup: %s, setup at slow %.4f ns (registers %s), %d endpoints below 0 (%d of registers) and %d below %.2f ns (%d), hold at fast %.4f ns, at slow %.4f ns, %d slew and capacitance violations" \
        $label [worst slow max] $worst_register $failing $failing_registers $low $::margin $low_registers [worst fast min] [worst slow min] [violations]]
}

# worst endpoints, and the worst register paths in full
proc report_paths {} {
    report_checks -scenes slow -path_delay max -group_path_count 20 -format end
    report_checks -scenes slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -group_path_count 3 -fields {capacitance slew fanout} -digits 3
}

# worst hold over the pins of a cell, at any corner
proc hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# a result on its own extraction, with hold at the cells that were resized
if {[info exists ::env(SETUP_ECO_REPORT_ONLY)] && $::env(SETUP_ECO_REPORT_ONLY)} {
    figures "on its own extraction"
    set resized [dict create]
    foreach file [glob -nocomplain -directory $::env(RESULTS_DIR) 6_0_setup_sizes_*.tcl] {
        source $file
        foreach {name master} $sizes {
            dict set resized $name 1
        }
    }
    if {[dict size $resized]} {
        set worst 1e9
        foreach name [dict keys $resized] {
            set slack [hold_slack [$block findInst $name]]
            if {$slack < $worst} {
                set worst $slack
                set worst_cell $name
            }
        }
        utl::info FLW 1021 [format "setup: worst hold over the pins of the %d resized cells %.4f ns, at %s" [dict size $resized] $worst $worst_cell]
        if {$worst < $hold_floor} {
            utl::error FLW 1023 [format "setup: hold at %s is %.4f ns, under the floor of %.2f ns" $worst_cell $worst $hold_floor]
        }
    }
    report_paths
    exit
}
figures before

# stronger cells of the same function
# Kit cells are named by function and drive, and only a master with the same
# pins and a higher drive counts, so a flip-flop keeps its scan pins.
set dont_use [dict create]
foreach name $::env(DONT_USE_CELLS) {
    dict set dont_use $name 1
}
proc pin_names {master} {
    lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}
set stronger [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> function drive]} continue
        dict lappend drives $function [list $drive $master]
    }
}
dict for {function entries} $drives {
    set entries [lsort -integer -index 0 $entries]
    foreach entry $entries {
        lassign $entry drive master
        set names [pin_names $master]
        set list {}
        foreach other $entries {
            lassign $other other_drive other_master
            if {$other_drive <= $drive || [dict exists $dont_use [$other_master getName]]} continue
            if {[pin_names $other_master] ne $names} continue
            lappend list [$other_master getName]
        }
        dict set stronger [$master getName] $list
    }
}

# cells that may be sized
# SRAMs, spares, clock cells, delay and tie cells keep their masters.
proc sizable {inst} {
    if {[$inst isBlock] || [$inst isDoNotTouch] || [string match spare* [$inst getName]]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $::stronger $master] || ![llength [dict get $::stronger $master]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# worst setup through the drivers of a cell's inputs, the paths that a larger
# input load slows
proc input_side_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == output"] {
            set slack [get_property $driver slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc endpoint_slack {pin} {
    get_property $pin slack_max
}

# the cells of an endpoint's worst path at slow, slowest stage first
proc path_cells {pin} {
    set path [lindex [find_timing_paths -to $pin -scenes slow -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $point_pin direction] eq "output" && ![$point_pin is_top_level_port]} {
            set inst [sta::sta_to_db_inst [$point_pin instance]]
            lappend stages [list [expr {$arrival - $previous}] $inst]
        }
        set previous $arrival
    }
    set cells {}
    foreach stage [lsort -real -decreasing -index 0 $stages] {
        set inst [lindex $stage 1]
        if {[sizable $inst] && $inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}

proc swap {inst master} {
    replace_cell [$inst getName] $master
}

# free sites in the rows
# The unchanged cells stay where they are when the result is legalized, so a
# stronger cell must find its extra width free beside it in its own row
# (fill counts as free). Otherwise the legalizer carries it tens of microns away.
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
}

# the span that a cell of a new width takes in its row, or nothing where the
# row has no room
proc span {inst master} {
    set y [[$inst getBBox] yMin]
    if {![dict exists $::segments $y]} {
        return {}
    }
    set cells [dict get $::rows $y]
    set index [lsearch -exact -index 2 $cells [$inst getName]]
    lassign [lindex $cells $index] low high
    set left 0
    set right 0
    foreach segment [dict get $::segments $y] {
        lassign $segment start end
        if {$start <= $low && $high <= $end} {
            set left $start
            set right $end
        }
    }
    if {$index > 0} {
        set left [expr {max($left, [lindex $cells [expr {$index - 1}] 1])}]
    }
    if {$index < [llength $cells] - 1} {
        set right [expr {min($right, [lindex $cells [expr {$index + 1}] 0])}]
    }
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {$right - $left < $width} {
        return {}
    }
    if {$low + $width <= $right} {
        return [list $low [expr {$low + $width}]]
    }
    return [list [expr {$right - $width}] $right]
}
proc take_span {inst span} {
    set y [[$inst getBBox] yMin]
    set cells [dict get $::rows $y]
    set index [lsearch -exact -index 2 $cells [$inst getName]]
    dict set ::rows $y [lreplace $cells $index $index [list {*}$span [$inst getName]]]
}

# sizing by the worst path of each endpoint under the margin
# Each step tries every stronger master of the slowest sizable stages, keeps
# the one that gains most at the endpoint, and undoes it where it costs more
# than it gains on another path through the cell's input nets or brings hold
# at any of the cell's pins under the floor.
set original [dict create]
set rejected [dict create]
set candidates_per_step 4
set steps_per_endpoint 12
set moves 0
for {set pass 1} {$pass <= $::env(SETUP_ECO_PASSES)} {incr pass} {
    set ends [lmap path [find_timing_paths -scenes slow -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        get_property $path endpoint
    }]
    set pass_moves 0
    foreach end $ends {
        for {set step 0} {$step < $steps_per_endpoint} {incr step} {
            set slack [endpoint_slack $end]
            if {$slack >= $margin} break
            set best_gain 0.002
            set best {}
            foreach inst [lrange [path_cells $end] 0 [expr {$candidates_per_step - 1}]] {
                set master [[$inst getMaster] getName]
                foreach candidate [dict get $stronger $master] {
                    if {[dict exists $rejected [$inst getName],$candidate]} continue
                    if {![llength [span $inst $candidate]]} {
                        dict set rejected [$inst getName],$candidate room
                        continue
                    }
                    swap $inst $candidate
                    set gain [expr {[endpoint_slack $end] - $slack}]
                    swap $inst $master
                    if {$gain > $best_gain} {
                        set best_gain $gain
                        set best [list $inst $master $candidate]
                    }
                }
            }
            if {![llength $best]} break
            lassign $best inst master candidate
            set side_before [input_side_slack $inst]
            set hold_before [hold_slack $inst]
            swap $inst $candidate
            set side_after [input_side_slack $inst]
            set hold_after [hold_slack $inst]
            set cause ""
            if {$side_after < min($side_before, $margin) - 0.001} {
                set cause side
            } elseif {$hold_after < min($hold_before, $hold_floor)} {
                set cause hold
            }
            if {$cause ne ""} {
                swap $inst $master
                dict set rejected [$inst getName],$candidate $cause
                continue
            }
            if {![dict exists $original [$inst getName]]} {
                dict set original [$inst getName] $master
            }
            take_span $inst [span $inst $candidate]
            incr moves
            incr pass_moves
        }
    }
    utl::info FLW 1012 [format "setup: pass %d, %d endpoints under %.2f ns, %d swaps" $pass [llength $ends] $margin $pass_moves]
    if {$pass_moves == 0} break
}

# cells that ended on another master
set sizes {}
set by_master [dict create]
dict for {name master} $original {
    set final [[[$block findInst $name] getMaster] getName]
    if {$final eq $master} continue
    lappend sizes $name $final
    dict incr by_master "$master $final"
}
dict for {pair count} $by_master {
    utl::info FLW 1013 "setup: [lindex $pair 0] to [lindex $pair 1], $count cells"
}
utl::info FLW 1014 "setup: [expr {[llength $sizes] / 2}] cells resized in $moves swaps"
set causes [dict create room 0 side 0 hold 0]
dict for {key cause} $rejected {
    dict incr causes $cause
}
utl::info FLW 1022 "setup: swaps refused, [dict get $causes room] for want of room in the row, [dict get $causes side] for a slower path through an input net, [dict get $causes hold] for hold"
figures "after sizing, estimate on the input's parasitics"
report_paths

# delay cells on input port paths
# An input port's register sits at its pin, and its window between setup at
# slow and hold at fast is narrow at 5.70 ns (the port plan). A path under the
# hold aim at fast takes the smallest cell that lifts it there while setup at
# slow keeps the aim and a margin for the new wires. The delays are the median
# ones of four_lane_175/trials/port_window_trial.tcl on route-13's routed
# database before the ECO stage, so the choice is an estimate until the
# result's own extraction.
set port_hold_aim $::env(SETUP_ECO_PORT_HOLD)
set port_setup_floor [expr {$margin + 0.05}]
set port_cells {
    sg13g2_buf_1 0.042 0.117
    sg13g2_dlygate4sd1_1 0.091 0.253
    sg13g2_dlygate4sd2_1 0.124 0.343
}
set port_holds {}
set port_counts [dict create]
set port_misses 0

# The paths are read out before any slack query, which updates timing and
# leaves the path objects stale.
set port_ends {}
foreach path [find_timing_paths -scenes fast -path_delay min -from [all_inputs] -slack_max $port_hold_aim -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![$end is_top_level_port]} {
        lappend port_ends [list $end [get_property $path slack]]
    }
}
foreach port_end $port_ends {
    lassign $port_end end hold
    set setup [get_property $end slack_max]
    set chosen ""
    foreach {master fast slow} $port_cells {
        if {$hold + $fast >= $port_hold_aim && $setup - $slow >= $port_setup_floor} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        utl::warn FLW 1024 [format "setup: no delay cell fits the window of %s, hold at fast %.4f ns, setup at slow %.4f ns" \
            [get_full_name $end] $hold $setup]
        incr port_misses
        continue
    }
    lappend port_holds [get_full_name $end] $chosen
    dict incr port_counts $chosen
}
utl::info FLW 1025 "setup: port path delay cells [expr {[llength $port_holds] / 2}] ($port_counts), $port_misses without a fitting cell"

set file [open $::env(RESULTS_DIR)/6_0_setup_sizes.tcl w]
puts $file [list set sizes $sizes]
puts $file [list set port_holds $port_holds]
close $file
