# Engineering changes on the routed database, ahead of the final report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# nets that shadow a port
# A net that keeps a port's name after the port moved to another net is written
# as the same Verilog wire as the port, with two drivers. The clock-tree stage
# renames the nets it leaves behind, and this step catches any other.
proc rename_port_shadows {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        set net [$block findNet $name]
        if {$net ne "NULL" && [$port getNet] ne $net} {
            set new_name [string map {[ _ ] {}} $name]_core
            $net rename $new_name
            utl::info FLW 970 "eco: net $name renamed $new_name"
            incr renamed
        }
    }
    utl::info FLW 971 "eco: $renamed nets renamed"
}
rename_port_shadows

# a point just outside the macro edge nearest to a pin
proc outside_pin {iterm offset} {
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list \
        [expr {$y - [$macro yMin]}] bottom [expr {[$macro yMax] - $y}] top \
        [expr {$x - [$macro xMin]}] left [expr {[$macro xMax] - $x}] right]
    set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    set step [expr {round($offset * [[ord::get_db_block] getDbUnitsPerMicron])}]
    switch $edge {
        bottom { set y [expr {[$macro yMin] - $step}] }
        top { set y [expr {[$macro yMax] + $step}] }
        left { set x [expr {[$macro xMin] - $step}] }
        right { set x [expr {[$macro xMax] + $step}] }
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc instance_location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the changes, tracked by incremental global routing
# A later round's cells carry its number (ECO_ROUND), beside the first round's.
set ::eco_tag ""
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) > 1} {
    set ::eco_tag $::env(ECO_ROUND)_
}
source $::env(RESULTS_DIR)/6_0_eco_targets.tcl
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set count 0
foreach name $hold_pins {
    set pin [get_pins -quiet $name]

    # An output port takes its delay cell on the port's net, beside the port's
    # driver.
    if {$pin eq ""} {
        set net [get_nets [[[$block findBTerm $name] getNet] getName]]
        set driver [sta::sta_to_db_pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
        incr count
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -location [instance_location [$driver getInst]] \
            -buffer_name eco_hold_${::eco_tag}$count -net_name eco_hold_${::eco_tag}${count}_net
        utl::info FLW 973 "eco: delay cell eco_hold_${::eco_tag}$count at port $name"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] isBlock]} {
        set location [outside_pin $iterm 4]
    } else {
        set location [instance_location [$iterm getInst]]
    }
    incr count
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location $location \
        -buffer_name eco_hold_${::eco_tag}$count -net_name eco_hold_${::eco_tag}${count}_net
    utl::info FLW 973 "eco: delay cell eco_hold_${::eco_tag}$count at [get_full_name $pin]"
}
foreach names $slew_groups {
    set pins [get_pins $names]
    incr count
    set location [outside_pin [sta::sta_to_db_pin [lindex $pins 0]] 4]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
        -buffer_name eco_slew_${::eco_tag}$count -net_name eco_slew_${::eco_tag}${count}_net
    utl::info FLW 974 "eco: buffer eco_slew_${::eco_tag}$count at [join $names {, }]"
}
foreach name $loaded_pins {
    set pin [get_pins $name]
    incr count
    set location [outside_pin [sta::sta_to_db_pin $pin] 4]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location $location \
        -buffer_name eco_load_${::eco_tag}$count -net_name eco_load_${::eco_tag}${count}_net
    utl::info FLW 976 "eco: buffer eco_load_${::eco_tag}$count after [get_full_name $pin]"
}
foreach name $drive_pins {
    set driver [get_pins $name]
    incr count
    set location [instance_location [[sta::sta_to_db_pin $driver] getInst]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] -location $location \
        -buffer_name eco_drive_${::eco_tag}$count -net_name eco_drive_${::eco_tag}${count}_net
    utl::info FLW 977 "eco: buffer eco_drive_${::eco_tag}$count after [get_full_name $driver]"
}
utl::info FLW 982 "eco: $count cells inserted"

# clock fanout split
# On some gated nets the clock tree builder's first buffer drives 16 sinks,
# twice the kit's fanout limit. Such a buffer gets copies on its own input
# net, each taking eight of its sinks in order along the wider side of their
# spread, so that the sinks keep the same number of levels.
proc split_clock_net {net} {
    set block [ord::get_db_block]
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set count [llength $sinks]
    if {$count <= 8} return
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        utl::warn FLW 984 "eco: clock split [$net getName] has $count sinks and no buffer to copy"
        return
    }
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    set input [[$driver findITerm A] getNet]
    set groups [expr {($count + 7) / 8}]
    set size [expr {($count + $groups - 1) / $groups}]

    # With ECO_CLOCK_SPLIT_BELOW set, as in the speed grade, each group gets a
    # copy below the buffer instead of beside it, one level more for every
    # sink. A copy beside it loads the buffer's own driver, which on a gated
    # clock is the weak clock gate: in the speed grade's demapper capture gate
    # it drove four copies over 250 um, which moved 192 registers 0.3 ns late.
    set first 1
    if {[info exists ::env(ECO_CLOCK_SPLIT_BELOW)] && $::env(ECO_CLOCK_SPLIT_BELOW)} {
        set input $net
        set first 0
    }
    for {set group $first} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name eco_clock_${::eco_tag}[incr ::clock_split_count]
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $output
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $output
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $copy setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
        $copy setPlacementStatus PLACED
    }
    lappend ::split_nets $net
    utl::info FLW 983 "eco: clock split [$net getName], $count sinks in $groups groups"
}

set ::clock_split_count 0
set ::split_nets {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
foreach net $clock_nets {
    split_clock_net $net
}

# new cells are legalized around the others
set inserted {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        lappend inserted $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# wires of the new cells' nets routed again
set nets {}
foreach inst $inserted {
    foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
    }
}
lappend nets {*}$::split_nets
set rerouted 0
foreach net [lsort -unique $nets] {
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::info FLW 979 "eco: wires of $rerouted nets removed"
global_route -end_incremental

# detailed route with the flow's settings, then antenna repair
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend arguments -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
detailed_route {*}$arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
}
if {[check_antennas]} {
    utl::error FLW 980 "eco: antenna violations remain"
}
if {![design_is_routed]} {
    utl::error FLW 981 "eco: unrouted nets remain"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# timing after the changes, at the same parasitics as before
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_1_fill_slow.spef
# each factor applies to the extracted values, not to the last scaling
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/6_1_fill_fast.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_1_fill_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_1_fill_fast.spef
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 -format end
