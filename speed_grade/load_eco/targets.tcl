# Drivers whose load on the sign-off's extraction lies within a margin of their
# capacitance limit, each given the next stronger cell with the same pins. The
# swaps are made and routed by four_lane_175/setup_eco/edit.tcl in a session
# of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LOAD_ECO_ODB)
set block [ord::get_db_block]

# parasitics
# LOAD_ECO_PARASITICS names a folder of the sign-off's SPEF files, one a
# corner, of this very database.
foreach corner {slow fast} {
    set spef [glob -nocomplain -directory $::env(LOAD_ECO_PARASITICS) ${corner}_*.spef]
    if {[llength $spef] != 1} {
        utl::error FLW 1030 "load: [llength $spef] SPEF files for corner $corner in $::env(LOAD_ECO_PARASITICS), one expected"
    }
    log_cmd read_spef -corner $corner [lindex $spef 0]
}

# constraints as the sign-off reads them
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
source $::env(SDC_FILE)

set fraction $::env(LOAD_ECO_FRACTION)

# loads over a fraction of their limit, at either corner
# OpenSTA's violator list leaves out a pin that is over its limit by a
# fraction of a femtofarad (0.3001 pF against 0.3 pF on the first speed grade
# layout with the mended RTL), so every driver's load is read from the full
# ranked list and compared here.
proc near_limit {fraction} {
    set found [dict create]
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_capacitance -max_count 1000000 -digits 6 -no_line_splits -scenes $corner
        set report [sta::redirect_string_end]
        set read 0
        foreach line [split $report \n] {
            if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} continue
            if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)\s*$} $line -> name limit load]} {
                utl::error FLW 1031 "load: unread line '$line'"
            }
            incr read
            if {$load > $fraction * $limit && ![dict exists $found $name]} {
                dict set found $name [format "%.4f pF of %.4f pF at %s" $load $limit $corner]
            }
        }
        if {$read == 0} {
            utl::error FLW 1032 "load: no capacitance checks read at $corner"
        }
        utl::info FLW 1033 "load: $read driver loads read at $corner"
    }
    return $found
}

proc worst {scene side} {
    set worst 1e9
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# worst hold at the loads of a driver pin
proc load_hold {name} {
    set worst 1e9
    set driver [get_pins $name]
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set near [near_limit $fraction]
utl::info FLW 1034 [format "load: setup at slow %.4f ns, hold at fast %.4f ns, %d drivers over %.2f of their limit" \
    [worst slow max] [worst fast min] [dict size $near] $fraction]
dict for {name text} $near {
    utl::info FLW 1035 [format "load: %s %s, hold at its loads %.4f ns" $name $text [load_hold $name]]
}

# a result on its own extraction
# Every driver must be under the fraction now, the swapped ones included.
if {[info exists ::env(LOAD_ECO_REPORT_ONLY)] && $::env(LOAD_ECO_REPORT_ONLY)} {
    report_check_types -max_capacitance -max_count 5 -digits 4 -no_line_splits
    report_checks -scenes fast -path_delay min -group_path_count 5 -format end
    if {[dict size $near]} {
        utl::error FLW 1036 "load: [dict size $near] drivers remain over $fraction of their limit"
    }
    exit
}

# the next stronger cell with the same pins
# Kit cells are named by function and drive, so a flip-flop keeps its scan
# pins and a cell in DONT_USE_CELLS is never chosen.
proc pin_names {master} {
    lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}
proc stronger {master} {
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> function drive]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp {^(sg13g2_.+)_([0-9]+)$} [$other getName] -> other_function other_drive]} continue
            if {$other_function ne $function || $other_drive <= $drive} continue
            if {[lsearch -exact $::env(DONT_USE_CELLS) [$other getName]] >= 0} continue
            if {[pin_names $other] ne [pin_names $master]} continue
            if {$best eq "" || $other_drive < $best_drive} {
                set best [$other getName]
                set best_drive $other_drive
            }
        }
    }
    return $best
}

set sizes {}
dict for {name text} $near {
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    if {[$inst isBlock] || [$inst isDoNotTouch]} {
        utl::error FLW 1037 "load: $name is near its limit and its cell may not be changed"
    }
    set master [stronger [$inst getMaster]]
    if {$master eq ""} {
        utl::error FLW 1038 "load: no stronger cell for [[$inst getMaster] getName] at $name"
    }
    lappend sizes [$inst getName] $master
    utl::info FLW 1039 "load: [$inst getName] from [[$inst getMaster] getName] to $master"
}
set file [open $::env(RESULTS_DIR)/6_0_load_sizes.tcl w]
puts $file [list set sizes $sizes]
puts $file [list set port_holds {}]
close $file
