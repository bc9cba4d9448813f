# The SRAM paths of a routed layout (LEAD_ODB, with the sign-off's CORNER.spef
# files in LEAD_SPEF_DIR) at the present SRAM clock lead and with LEAD_STEPS
# added; records and the table go to LEAD_OUT. Each corner is timed in a
# session of its own (LEAD_CORNER), as sign-off times them, since corners
# loaded together mix their delays.
set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set out [file normalize [setting LEAD_OUT [file join $root build lead_trial]]]
set steps [setting LEAD_STEPS {0 0.1 0.2 0.3 0.4 0.5}]
set margin [setting LEAD_HOLD_MARGIN 0.06]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
file mkdir $out

# the table from the corners' records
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

proc range_of {values} {
    return [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc field {figures corner index} {
    set row [dict get $figures $corner]
    if {![llength $row]} {
        return -
    }
    return [lindex $row $index]
}

proc write_table {channel records} {
    puts $channel "SRAM clock lead trial on $::env(LEAD_ODB)"
    puts $channel "parasitics $::env(LEAD_SPEF_DIR), constraints [setting LEAD_SDC flow/molding_tpd.sdc], mode func"
    puts $channel ""
    puts $channel "Present lead, ns (registers' mean or launch registers, less the SRAM clock pin, midway between early and late;"
    puts $channel "on the worst input hold path, early launch less late capture plus pessimism removed):"
    puts $channel [format "  %-5s  %-16s  %-16s  %-16s  %s" corner "registers' mean" "launch registers" "worst hold path" "registers' mean arrival"]
    foreach corner {slow typ fast} {
        if {![dict exists $records $corner]} {
            puts $channel [format "  %-5s  not run" $corner]
            continue
        }
        set record [dict get $records $corner]
        set leads [lmap row [dict get $record sram] { lindex $row 2 }]
        set near [lmap row [dict get $record sram] { lindex $row 3 }]
        set paths [lmap row [dict get $record sram] { lindex $row 4 }]
        lassign [lindex [dict get $record registers] 0] mean low high
        puts $channel [format "  %-5s  %-16s  %-16s  %-16s  %.3f (%.3f to %.3f)" $corner \
            [range_of $leads] [range_of $near] [range_of $paths] $mean $low $high]
    }
    puts $channel ""
    puts $channel "Each SRAM, ns: lead on the registers' mean now; the lead at which its inputs' hold slack without delay cells"
    puts $channel "would reach $::margin ns (ESTIMATE), at the corner and, through the corner's shift, as a lead at slow; its delay cells."
    puts $channel [format "  %-26s  %-20s  %-20s  %-20s  %-20s  %s" SRAM "now slow/typ/fast" "wanted slow" "wanted typ" "wanted fast" "cells"]
    if {[dict exists $records slow]} {
        foreach row [dict get $records slow sram] {
            set name [lindex $row 0]
            set now {}
            set columns {}
            set cells -
            foreach corner {slow typ fast} {
                set found {}
                if {[dict exists $records $corner]} {
                    foreach other [dict get $records $corner sram] {
                        if {[lindex $other 0] eq $name} {
                            set found $other
                        }
                    }
                }
                if {![llength $found]} {
                    lappend now -
                    lappend columns -
                    continue
                }
                lappend now [format %.3f [lindex $found 2]]
                set scale [lindex [dict get $records $corner scale] 0 0]
                set wanted [lindex $found 12]
                set at_slow [expr {[lindex $row 2] + ($wanted - [lindex $found 2]) / $scale}]
                lappend columns [format "%.3f (slow %.3f)" $wanted $at_slow]
                if {$corner eq "fast"} {
                    set cells [lindex $found 9]
                }
            }
            puts $channel [format "  %-26s  %-20s  %-20s  %-20s  %-20s  %s" $name [join $now /] {*}$columns $cells]
        }
    }
    puts $channel ""
    foreach corner {slow typ fast} {
        if {![dict exists $records $corner]} continue
        set record [dict get $records $corner]
        lassign [lindex [dict get $record scale] 0] scale reason
        lassign [lindex [dict get $record cells] 0] pins cells supplied
        lassign [lindex [dict get $record trim] 0] trim count
        puts $channel [format "  %-5s  shift %.3f of the added lead (%s); %d trim buffers at %.4f ns mean; %d SRAM inputs have %d delay cells on their worst hold path, %.3f ns in all" \
            $corner $scale $reason $count $trim $pins $cells $supplied]
    }
    puts $channel ""
    puts $channel "Added lead, ESTIMATES: the SRAM clock pins' arrivals shifted in the timer, not a rebuilt branch."
    puts $channel "Worst slack in ns; count = SRAM inputs with hold slack under $::margin ns, as laid out / without their delay cells (estimate);"
    puts $channel "needed = hold delay those inputs would still need from delay cells to reach $::margin ns, in all."
    puts $channel [format "  %-7s  %-7s  %-7s  %-8s  %-8s  %-8s  %-8s  %-8s  %-10s  %-7s  %-8s  %-10s  %-7s" \
        "added" "shift" "shift" "read" "input" "input" "read" "input" "count" "needed" "input" "count" "needed"]
    puts $channel [format "  %-7s  %-7s  %-7s  %-8s  %-8s  %-8s  %-8s  %-8s  %-10s  %-7s  %-8s  %-10s  %-7s" \
        "slow" "typ" "fast" "setup" "setup" "setup" "hold" "hold" "fast" "fast" "hold" "slow" "slow"]
    puts $channel [format "  %-7s  %-7s  %-7s  %-8s  %-8s  %-8s  %-8s  %-8s  %-10s  %-7s  %-8s  %-10s  %-7s" \
        "" "" "" "slow" "slow" "fast" "fast" "fast" "" "" "slow" "" ""]
    foreach added $::steps {
        set figures {}
        foreach corner {slow typ fast} {
            dict set figures $corner {}
            if {![dict exists $records $corner]} continue
            foreach row [dict get $records $corner step] {
                if {abs([lindex $row 0] - $added) < 1e-9} {
                    dict set figures $corner $row
                }
            }
        }
        puts $channel [format "  %-7s  %-7s  %-7s  %-8s  %-8s  %-8s  %-8s  %-8s  %-10s  %-7s  %-8s  %-10s  %-7s" \
            [format %+.3f $added] [field $figures typ 1] [field $figures fast 1] \
            [field $figures slow 3] [field $figures slow 5] [field $figures fast 5] [field $figures fast 6] \
            [field $figures fast 8] "[field $figures fast 9] / [field $figures fast 10]" [field $figures fast 11] \
            [field $figures slow 8] "[field $figures slow 9] / [field $figures slow 10]" [field $figures slow 11]]
    }
}

if {![info exists ::env(LEAD_CORNER)]} {
    foreach name {LEAD_ODB LEAD_SPEF_DIR} {
        if {![info exists ::env($name)]} {
            error "sram lead trial: $name is not set"
        }
    }
    set records {}
    foreach corner [setting LEAD_CORNERS {slow typ fast}] {
        set ::env(LEAD_CORNER) $corner
        set log [file join $out $corner.log]
        puts "sram lead trial: $corner, log $log"
        if {[catch {exec openroad -exit -no_init -threads [sta::thread_count] $script >& $log} message]} {
            puts [exec tail -n 20 $log]
            error "sram lead trial: the $corner session failed: $message"
        }
        dict set records $corner [read_record [file join $out $corner.tsv]]
        if {![dict exists $records $corner end]} {
            error "sram lead trial: the $corner record ends early"
        }

        # typical and fast shift by the trim buffers' delay there against slow
        if {$corner eq "slow"} {
            set ::env(LEAD_TRIM_SLOW) [lindex [dict get $records slow trim] 0 0]
        }
    }
    unset ::env(LEAD_CORNER)
    set channel [open [file join $out lead_trial.rpt] w]
    write_table $channel $records
    close $channel
    write_table stdout $records
    exit
}

set corner $::env(LEAD_CORNER)
if {![dict exists $corner_names $corner]} {
    error "sram lead trial: LEAD_CORNER is $corner, not slow, typ or fast"
}
set corner_name [dict get $corner_names $corner]
set spef [file join $::env(LEAD_SPEF_DIR) $corner_name.spef]
set sdc [file join $root [setting LEAD_SDC flow/molding_tpd.sdc]]
foreach file [list $::env(LEAD_ODB) $spef $sdc] {
    if {![file exists $file]} {
        error "sram lead trial: no file $file"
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
read_db $::env(LEAD_ODB)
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
puts [format "sram lead trial %s: worst setup %+.4f ns, worst hold %+.4f ns" $corner \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
record corner $corner $corner_name
record worst [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]

# SRAM clock pins and timed inputs
source [file join $root flow sram_clock.tcl]
set clock_pins [sram_clock_pins]
if {[llength $clock_pins] != 8} {
    error "sram lead trial: [llength $clock_pins] SRAM clock pins, not 8"
}
set srams [get_cells -of_objects $clock_pins]
set inputs {}
set untimed {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {![regexp {^A_(ADDR|DIN|BM)\[\d+\]$|^A_(MEN|WEN|REN)$} [get_property $pin lib_pin_name]]} continue
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e3} {
        lappend untimed [get_full_name $pin]
        continue
    }
    lappend inputs $pin
}
puts "sram lead trial $corner: [llength $inputs] timed SRAM inputs; untimed: [join $untimed {, }]"
record inputs [llength $inputs] [llength $untimed]

# trim buffers
# The branch's trim buffers are what a new lead target adds or takes away, so
# their delay here against slow scales the shift at typical and fast.
proc buffer_delay {pattern} {
    set delays {}
    foreach cell [get_cells -quiet $pattern] {
        set vertex [lindex [[get_pins [get_full_name $cell]/A] vertices] 0]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            foreach arc [$edge timing_arcs] {
                if {[$arc to_edge_name] eq "rise"} {
                    lappend delays [expr {[tcl::mathop::+ {*}[$edge arc_delays $arc]] / [llength [$edge arc_delays $arc]] * 1e9}]
                }
            }
        }
        $edges finish
    }
    if {![llength $delays]} {
        return {0 0}
    }
    return [list [mean $delays] [llength $delays]]
}
lassign [buffer_delay sram_clock_*_trim*] trim trim_count
if {!$trim_count} {
    error "sram lead trial: no SRAM branch trim buffers (sram_clock_*_trim*)"
}
record trim $trim $trim_count
record trunk {*}[buffer_delay sram_clock_trunk*]
if {[info exists ::env(LEAD_SCALE)]} {
    set scale $::env(LEAD_SCALE)
    set reason "LEAD_SCALE"
} elseif {$corner eq "slow"} {
    set scale 1.0
    set reason "slow"
} elseif {[info exists ::env(LEAD_TRIM_SLOW)]} {
    set scale [expr {$trim / $::env(LEAD_TRIM_SLOW)}]
    set reason [format "trim buffers %.4f against %.4f ns at slow" $trim $::env(LEAD_TRIM_SLOW)]
} else {
    error "sram lead trial: $corner needs LEAD_TRIM_SLOW (the slow session's trim delay) or LEAD_SCALE"
}
record scale $scale $reason

# worst hold path of each input, from the timer's JSON report
# Points are {instance pin arrival} in ns; the report gives four digits.
proc hold_path {pin} {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay min -format json
    set text [sta::redirect_string_end]
    set path {}
    foreach key {source_clock_path source_path target_clock_path} {
        set start [string first "\n  \"$key\": \[" $text]
        if {$start < 0} {
            error "sram lead trial: no $key in the hold report of [get_full_name $pin]"
        }
        set stop [string first "\n  \"" $text [expr {$start + 3}]]
        set points {}
        foreach object [regexp -all -inline {\{[^{}]*\}} [string range $text $start $stop]] {
            if {![regexp {"instance": "([^"]*)"} $object -> instance]
                || ![regexp {"pin": "([^"]*)"} $object -> name]
                || ![regexp {"arrival": ([-+.0-9eE]+)} $object -> arrival]} {
                error "sram lead trial: unread point in the hold report of [get_full_name $pin]: $object"
            }
            lappend points [list $instance $name [expr {$arrival * 1e9}]]
        }
        dict set path $key $points
    }
    if {![regexp {\n  "crpr": ([-+.0-9eE]+)} $text -> crpr] || ![regexp {\n  "slack": ([-+.0-9eE]+)} $text -> slack]} {
        error "sram lead trial: no pessimism or slack in the hold report of [get_full_name $pin]"
    }
    dict set path crpr [expr {abs($crpr) * 1e9}]
    dict set path slack [expr {$slack * 1e9}]
    return $path
}

# delay cells on the path: the flow's hold* and the ECO's eco_hold* cells
# Without a cell its wires join, so its own delay, output less input arrival,
# is what it supplies (an estimate: the driver's load and slew change too).
proc delay_cells {points} {
    set cells {}
    set supplied 0.0
    set previous {}
    foreach point $points {
        lassign $point instance name arrival
        if {[regexp {^(eco_)?hold} $instance] && [lindex $previous 0] eq $instance} {
            lappend cells $instance
            set supplied [expr {$supplied + $arrival - [lindex $previous 2]}]
        }
        set previous $point
    }
    return [list $cells $supplied]
}

# a pin's arrival midway between early and late, in ns
proc midway {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# present lead
set registers [dict values [register_arrivals]]
if {[llength $registers] != 1} {
    error "sram lead trial: register arrivals at [llength $registers] corners"
}
set registers [lindex $registers 0]
record registers {*}$registers
set register_mean [lindex $registers 0]
set supplied_by {}
set all_cells {}
foreach clock_pin $clock_pins {
    set sram [get_cells -of_objects $clock_pin]
    set sram_time [midway $clock_pin]
    set launchers {}
    set worst {}
    set bare {}
    set sram_cells {}
    foreach pin $inputs {
        if {[get_cells -of_objects $pin] ne $sram} continue
        set path [hold_path $pin]
        set launch [lindex [dict get $path source_clock_path] end]
        set capture [lindex [dict get $path target_clock_path] end]
        if {[lindex $capture 1] ne [get_full_name $clock_pin]} {
            error "sram lead trial: [get_full_name $pin] is captured at [lindex $capture 1]"
        }
        if {[lindex $launch 0] ne ""} {
            dict set launchers [lindex $launch 1] 1
        }
        lassign [delay_cells [dict get $path source_path]] cells supplied
        dict set supplied_by [get_full_name $pin] $supplied
        lappend all_cells {*}$cells
        lappend sram_cells {*}$cells
        set without [expr {[dict get $path slack] - $supplied}]
        if {![llength $bare] || $without < [lindex $bare 1]} {
            set bare [list [get_full_name $pin] $without]
        }
        if {[llength $launch] && (![llength $worst] || [dict get $path slack] < [lindex $worst 1])} {
            set lead [expr {[lindex $launch 2] - [lindex $capture 2] + [dict get $path crpr]}]
            set worst [list [get_full_name $pin] [dict get $path slack] $lead [lindex $launch 1]]
        }
    }
    if {![dict size $launchers]} {
        error "sram lead trial: no register launches into [get_full_name $sram]"
    }
    set near [mean [lmap name [dict keys $launchers] { midway [get_pins $name] }]]
    lassign $worst worst_pin worst_slack path_lead launch_pin

    # lead on the registers' mean at which its inputs would want no delay cells
    # A late capture takes 1.05 of a shift, so the hold slack without delay
    # cells reaches the margin at that much more lead (an estimate).
    lassign $bare bare_pin bare_slack
    set lead [expr {$register_mean - $sram_time}]
    set wanted [expr {$lead + ($margin - $bare_slack) / 1.05}]
    record sram [get_full_name $sram] $sram_time $lead [expr {$near - $sram_time}] \
        $path_lead [dict size $launchers] $worst_pin $worst_slack $launch_pin \
        [llength [lsort -unique $sram_cells]] $bare_pin $bare_slack $wanted
    puts [format "sram lead trial %s: %-26s lead %.3f ns on the registers' mean, %.3f ns on its %d launch registers, %.3f ns on %s (hold %+.4f ns)" \
        $corner [get_full_name $sram] [expr {$register_mean - $sram_time}] [expr {$near - $sram_time}] \
        [dict size $launchers] $path_lead $worst_pin $worst_slack]
}
set with_cells [llength [lmap {name value} $supplied_by { if {$value <= 0} continue; set name }]]
record cells $with_cells [llength [lsort -unique $all_cells]] [tcl::mathop::+ 0.0 {*}[dict values $supplied_by]]

# the shift
# Each SRAM clock pin's wire from its last repeater is given its own delay less
# the shift. The derates act on it as on a trimmed buffer, so early arrivals
# move by 0.95 and late ones by 1.05 of the shift, and the midway arrival, by
# which the lead is measured, by the shift itself.
set wires {}
foreach clock_pin $clock_pins {
    set vertex [lindex [$clock_pin vertices] 0]
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} continue
        foreach arc [$edge timing_arcs] {
            lassign [$edge arc_delays $arc] early late
            lappend wires [list [$edge from_pin] $clock_pin [$arc to_edge_name] [expr {$early * 1e9}] [expr {$late * 1e9}]]
        }
    }
    $edges finish
}
if {[llength $wires] != 16} {
    error "sram lead trial: [llength $wires] wire arcs into the SRAM clock pins, not 16"
}
set before [mean [lmap pin $clock_pins { midway $pin }]]

proc worst_path {side} {
    set ends [find_timing_paths -from $::srams -path_delay $side]
    if {![llength $ends]} {
        error "sram lead trial: no $side path from the SRAMs"
    }
    set end [lindex $ends 0]
    return [list [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
}

foreach added $steps {
    set shift [expr {$added * $scale}]
    foreach wire $wires {
        lassign $wire from to edge early late
        set_assigned_delay -net -from $from -to $to -$edge -min [expr {$early - $shift}]
        set_assigned_delay -net -from $from -to $to -$edge -max [expr {$late - $shift}]
    }
    set moved [expr {$before - [mean [lmap pin $clock_pins { midway $pin }]]}]
    lassign [worst_path max] read_setup read_setup_end
    lassign [worst_path min] read_hold read_hold_end
    set input_setup 1e30
    set input_hold 1e30
    set without_worst 1e30
    set below 0
    set below_without 0
    set needed 0.0
    foreach pin $inputs {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        set without [expr {$hold - [dict get $supplied_by [get_full_name $pin]]}]
        set input_setup [expr {min($input_setup, $setup)}]
        set input_hold [expr {min($input_hold, $hold)}]
        set without_worst [expr {min($without_worst, $without)}]
        if {$hold < $margin} {
            incr below
        }
        if {$without < $margin} {
            incr below_without
            set needed [expr {$needed + $margin - $without}]
        }
    }
    foreach name {read_setup read_hold input_setup input_hold without_worst moved needed shift} {
        set $name [format %.3f [set $name]]
    }
    record step $added $shift $moved $read_setup $read_setup_end $input_setup $read_hold $read_hold_end \
        $input_hold $below $below_without $needed $without_worst
    puts "sram lead trial $corner: added $added, shift $shift (clock pins moved $moved): read setup $read_setup,\
        input setup $input_setup, read hold $read_hold, input hold $input_hold, $below / $below_without inputs\
        under $margin ns with / without delay cells (worst $without_worst, $needed ns needed)"
}
record end [llength $steps]
close $record
