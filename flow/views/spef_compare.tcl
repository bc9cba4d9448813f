source [file join [file dirname [info script]] corners.tcl]
set corner $::env(COMPARE_CORNER)
set figures [open $::env(COMPARE_FIGURES) w]

# figure EXTRACTION NAME VALUE: one line of the figures file
proc figure {extraction name value} {
    puts $::figures [join [list $extraction $name $value] \t]
    puts "spef_compare: $extraction $name $value"
}

# loaded_drivers PINS: how many of the driver pins reach a load
proc loaded_drivers {pins} {
    set block [ord::get_db_block]
    set count 0
    foreach name [split $pins \n] {
        set name [string trim $name]
        if {$name eq ""} continue
        set term [$block findITerm $name]
        if {$term ne "NULL"} {
            set net [$term getNet]
        } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
            set net [$port getNet]
        } else {
            error "no pin or port $name in the database"
        }
        if {$net eq "NULL"} continue
        set loads [lsearch -all [lmap term [$net getITerms] { $term isInputSignal }] 1]
        set outputs [lsearch -all [lmap port [$net getBTerms] { $port getIoType }] OUTPUT]
        if {[llength $loads] + [llength $outputs]} {
            incr count
        }
    }
    return $count
}

# endpoint_slacks SIDE: {pin slack} of every constrained endpoint
proc endpoint_slacks {side} {
    set slacks {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}

# measure EXTRACTION: annotation, worst and total slack, failing endpoints
proc measure {extraction spef} {
    figure $extraction spef $spef

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text -> \
              unannotated unannotated_pins partial partial_pins]} {
        error "cannot read report_parasitic_annotation:\n$text"
    }
    figure $extraction unannotated_drivers $unannotated
    figure $extraction unannotated_loaded_drivers [loaded_drivers $unannotated_pins]
    figure $extraction partially_annotated_drivers $partial

    foreach {side check} {max setup min hold} {
        figure $extraction ${check}_worst [format %.6f [worst_slack -$side]]
        figure $extraction ${check}_total [format %.6f [total_negative_slack -$side]]
        figure $extraction ${check}_failing [sta::endpoint_violation_count $side]
        set ::endpoints($extraction,$side) [endpoint_slacks $side]
        figure $extraction ${check}_endpoints [dict size $::endpoints($extraction,$side)]
    }
}

foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $::env(COMPARE_RESULTS)/6_final.odb

# views' parasitics before the constraints
# The SDC picks each port budget's reference register by the mean clock arrival
# when it is read. It is picked on the views' parasitics and kept for the
# sign-off's, so both extractions time the ports against the same register.
read_spef $::env(COMPARE_VIEWS_SPEF)

# functional constraints on the built tree
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. molding_tpd.sdc]
set_propagated_clock [all_clocks]
foreach reference [lsort [array names ::clock_arrival::chosen]] {
    figure constraints reference $reference
}

measure views $::env(COMPARE_VIEWS_SPEF)

# sign-off's parasitics
# A second read_spef replaces the first one's annotation of every net it names.
read_spef $::env(COMPARE_SIGNOFF_SPEF)
measure signoff $::env(COMPARE_SIGNOFF_SPEF)

# endpoint differences
# Largest change, views less sign-off, among the 200 worst endpoints of either
# extraction, and among all endpoints.
foreach {side check} {max setup min hold} {
    set views $::endpoints(views,$side)
    set signoff $::endpoints(signoff,$side)
    if {[lsort [dict keys $views]] ne [lsort [dict keys $signoff]]} {
        error "the two extractions constrain different $check endpoints"
    }
    set worst {}
    foreach slacks [list $views $signoff] {
        lappend worst {*}[dict keys [lrange [lsort -real -stride 2 -index 1 $slacks] 0 399]]
    }
    foreach {group pins} [list worst200 [lsort -unique $worst] all [dict keys $views]] {
        set largest 0.0
        set where none
        foreach pin $pins {
            set difference [expr {[dict get $views $pin] - [dict get $signoff $pin]}]
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set where $pin
            }
        }
        figure difference ${check}_${group} [format %.6f $largest]
        figure difference ${check}_${group}_pin $where
    }
}

close $figures
puts "spef_compare: done"
