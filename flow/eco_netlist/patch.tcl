# Functional change on the routed database, from the edit list of compare.py.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_NAME)
set fanout_limit 8
source $::env(RESULTS_DIR)/6_0_eco_netlist.tcl

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}

# combinational cells, buffers, delay cells and ties, which the sweep may remove
proc is_logic {inst} {
    if {[$inst isBlock] || [is_flop $inst] || [is_diode $inst] || [is_fill $inst]} {
        return 0
    }
    return [expr {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"}]
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the pins that take a net's signal: cell inputs other than antenna diodes, and output ports
proc net_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

# centre of an instance or port, in database units
proc place_of {object} {
    if {[string match *dbITerm* $object]} {
        set object [$object getInst]
    }
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets are kept by name, since a destroyed object must not be touched again.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc move {term net} {
    touch [$term getNet]
    $term disconnect
    if {$net ne "NULL"} {
        $term connect $net
        touch $net
    }
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

set removed_cells {}
proc destroy_net {net} {
    foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]]} {
            lappend ::removed_cells [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
}

# removes the logic that drives nothing, from the named nets backwards
proc sweep {names} {
    while {[llength $names]} {
        set net [$::block findNet [lindex $names end]]
        set names [lrange $names 0 end-1]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [net_loads $net]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            destroy_net $net
            continue
        }
        if {[string match *dbBTerm* $driver] || ![is_logic [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        set dead 1
        set outputs {}
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $other
                if {[llength [net_loads $other]]} {
                    set dead 0
                }
            } else {
                lappend inputs [$other getName]
                touch $other
            }
        }
        if {!$dead} continue
        lappend ::removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        foreach other $outputs {
            destroy_net $other
        }
        lappend names {*}$inputs
    }
}

# the flops of each scan chain, from scan_out back to scan_in
proc chains {} {
    set found {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$::block findBTerm scan_out\[$chain\]] getNet]
        set flops {}
        while {1} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                utl::error FLW 990 "eco netlist: chain $chain is open at [$net getName]"
            }
            if {[string match *dbBTerm* $driver]} {
                if {[$driver getName] ne "scan_in\[$chain\]"} {
                    utl::error FLW 991 "eco netlist: chain $chain starts at [$driver getName]"
                }
                break
            }
            set inst [$driver getInst]
            if {[is_flop $inst]} {
                lappend flops [$inst getName]
                set net [[$inst findITerm SCD] getNet]
            } else {
                set net [[$inst findITerm A] getNet]
            }
            if {$net eq "NULL" || [llength $flops] > 20000} {
                utl::error FLW 992 "eco netlist: chain $chain cannot be traced"
            }
        }
        lappend found [lreverse $flops]
    }
    return $found
}

# nets that carry the same signal as a root net through buffers, ports' own nets left out
proc equivalent_nets {root} {
    set found [list $root]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [net_loads [lindex $found $index]] {
            if {[string match *dbITerm* $iterm] && [is_buffer [$iterm getInst]]} {
                set output [[$iterm getInst] findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    if {[llength $found] > 1 && [llength [$root getBTerms]]} {
        set found [lrange $found 1 end]
    }
    return $found
}

# setup slack at a net's driver
proc driver_slack {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    if {[string match *dbBTerm* $driver]} {
        set pin [get_ports [$driver getName]]
    } else {
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    set slack [get_property $pin slack_max]
    return [expr {[string is double -strict $slack] ? min($slack, 100.0) : 100.0}]
}

# A cone input joins the net of its root's buffer tree that had the most setup
# slack at the start, less 1 ns a millimetre from the load, among those with
# room for another load. Loads added near the root of a tree would slow every
# path through it.
proc best_with_room {nets place} {
    set best ""
    set best_score 0
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "" || [llength [net_loads $net]] >= $::fanout_limit} continue
        set slack [expr {[dict exists $::start_slack [$net getName]] ? [dict get $::start_slack [$net getName]] : 0}]
        set score [expr {$slack - 1e-3 * [distance [place_of $driver] $place] / [$::block getDbUnitsPerMicron]}]
        if {$best eq "" || $score > $best_score} {
            set best $net
            set best_score $score
        }
    }
    return $best
}

# the net nearest to a place whose driver has room for another load
proc nearest_with_room {nets place} {
    set best ""
    set best_distance 0
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "" || [llength [net_loads $net]] >= $::fanout_limit} continue
        set length [distance [place_of $driver] $place]
        if {$best eq "" || $length < $best_distance} {
            set best $net
            set best_distance $length
        }
    }
    return $best
}

proc boundary_net {kind name pin} {
    if {$kind eq "port"} {
        return [[$::block findBTerm $name] getNet]
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 993 "eco netlist: no instance $name in the database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 978 "eco netlist: $name/$pin drives no net in the database"
    }
    return $net
}

# The output buffer that drives a port takes the new logic.
proc port_end {name} {
    set driver [net_driver [[$::block findBTerm $name] getNet]]
    if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_buffer [$driver getInst]]} {
        utl::error FLW 994 "eco netlist: output $name is not driven by a buffer"
    }
    return [[$driver getInst] findITerm A]
}

# the start, for the counts
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
set chains_before [chains]

# setup slack at the start, read from its own extraction
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/6_0_routed.spef]} {
    read_spef -corner slow $::env(RESULTS_DIR)/6_0_routed.spef
} else {
    utl::warn FLW 977 "eco netlist: the start has no extraction, so slack is estimated from placement"
    estimate_parasitics -placement
}
set start_slack [dict create]
foreach entry $eco_boundary {
    lassign $entry placeholder kind name pin
    if {$kind eq "pin" && [$block findInst $name] eq "NULL"} continue
    foreach net [equivalent_nets [boundary_net $kind $name $pin]] {
        dict set start_slack [$net getName] [driver_slack $net]
    }
}

# the changes, tracked by incremental global routing
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# new flops, clock and scan joined after placement
set new_cells {}
foreach entry $eco_new_flops {
    lassign $entry name master root net_name
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm Q] connect [net_named $net_name]
    lappend new_cells $name
}

# the ends leave their old logic, which is swept with the removed flops' logic
set old_nets {}
set end_terms {}
foreach entry $eco_endpoints {
    lassign $entry kind name pin target
    if {$kind eq "port"} {
        set term [port_end $name]
    } else {
        set term [[$block findInst $name] findITerm $pin]
    }
    if {[$term getNet] ne "NULL"} {
        lappend old_nets [[$term getNet] getName]
        move $term NULL
    }
    lappend end_terms $term $target
}
foreach name $eco_removed_flops {
    set inst [$block findInst $name]
    foreach pin {D RESET_B} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
            move $iterm NULL
        }
    }
}
sweep $old_nets

# A removed flop leaves its chain, whose next flop then takes its scan input.
set old_nets {}
foreach name $eco_removed_flops {
    set inst [$block findInst $name]
    set scan_input [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
        foreach term [net_loads $output] {
            if {[string match *dbITerm* $term] && [[$term getMTerm] getName] ne "SCD" && ![is_logic [$term getInst]]} {
                utl::warn FLW 995 "eco netlist: removed flop $name still drives [[$term getInst] getName]"
            }
            move $term $scan_input
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend old_nets [[$iterm getNet] getName]
            move $iterm NULL
        }
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
}
sweep $old_nets
utl::info FLW 983 "eco netlist: [llength $removed_cells] cells removed"

# the new logic, with its ends
foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [net_named $net_name]
    }
    lappend new_cells $name
}
foreach {term target} $end_terms {
    $term connect [net_named $target]
    touch [$term getNet]
}

# outputs of new flops feed their loads directly
set sources {}
foreach entry $eco_boundary {
    lassign $entry placeholder kind name pin
    set root [boundary_net $kind $name $pin]
    if {$kind eq "pin" && [lsearch -exact $new_cells $name] >= 0} {
        foreach term [net_loads [$block findNet $placeholder]] {
            move $term $root
        }
        destroy_net [$block findNet $placeholder]
    } else {
        lappend sources $placeholder $root
    }
}
utl::info FLW 984 "eco netlist: [llength $new_cells] cells added"

# first places, each cell at the mean of its nets
# Each net's fixed part is its other pins, or for a cone input the root's driver.
set anchor [dict create]
foreach {placeholder root} $sources {
    dict set anchor $placeholder [place_of [net_driver $root]]
}
set movable [dict create]
foreach name $new_cells {
    dict set movable $name 1
}
set cell_nets [dict create]
set net_fixed [dict create]
set net_cells [dict create]
foreach name $new_cells {
    set nets {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        lappend nets [$net getName]
    }
    dict set cell_nets $name [lsort -unique $nets]
    foreach net_name [dict get $cell_nets $name] {
        if {[dict exists $net_fixed $net_name]} continue
        set points {}
        set cells {}
        set net [$block findNet $net_name]
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set other [[$iterm getInst] getName]
            if {[dict exists $movable $other]} {
                lappend cells $other
            } else {
                lappend points [place_of $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend points [place_of $bterm]
        }
        if {[dict exists $anchor $net_name]} {
            lappend points [dict get $anchor $net_name]
        }
        dict set net_fixed $net_name $points
        dict set net_cells $net_name [lsort -unique $cells]
    }
}
set all_points {}
dict for {net_name points} $net_fixed {
    lappend all_points {*}$points
}
proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set middle [mean $all_points]
set position [dict create]
foreach name $new_cells {
    set points {}
    foreach net_name [dict get $cell_nets $name] {
        lappend points {*}[dict get $net_fixed $net_name]
    }
    dict set position $name [expr {[llength $points] ? [mean $points] : $middle}]
}
for {set round 0} {$round < 40} {incr round} {
    set centre [dict create]
    dict for {net_name points} $net_fixed {
        foreach other [dict get $net_cells $net_name] {
            lappend points [dict get $position $other]
        }
        dict set centre $net_name [mean $points]
    }
    foreach name $new_cells {
        set points {}
        foreach net_name [dict get $cell_nets $name] {
            lappend points [dict get $centre $net_name]
        }
        if {[llength $points]} {
            dict set position $name [mean $points]
        }
    }
}
set core [$block getCoreArea]
foreach name $new_cells {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [dict get $position $name] x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# cone inputs onto their roots' nets
# A net that had less than 1 ns of setup slack at the start takes a single
# buffer in front of the new loads, since the new paths have slack to spare.
set isolated 0
foreach {placeholder root} $sources {
    set choices [equivalent_nets $root]
    set net [$block findNet $placeholder]
    set place [mean [lmap term [net_loads $net] { place_of $term }]]
    set target [best_with_room $choices $place]
    if {$target ne "" && [dict exists $start_slack [$target getName]] && [dict get $start_slack [$target getName]] < 1.0} {
        set name $prefix\_isolate_[incr isolated]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] $name]
        [$buffer findITerm A] connect $target
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[lmap value $place { expr {int($value)} }]
        $buffer setPlacementStatus PLACED
        dict set movable $name 1
        lappend new_cells $name
        touch $target
        touch $net
        continue
    }
    foreach term [net_loads $net] {
        set target [best_with_room $choices [place_of $term]]
        if {$target eq ""} {
            set target $root
        }
        move $term $target
    }
    destroy_net $net
}

# new flops: clock leaf, scan enable and place in the chain of their neighbour
# The neighbour is the nearest flop on the same clock root. A new flop goes in
# its chain just ahead of it, on its leaf where that has room.
set enable_nets [equivalent_nets [[$block findBTerm scan_en] getNet]]
set roots [dict create]
foreach entry $eco_new_flops {
    lassign $entry name master root net_name
    lassign $root kind root_name root_pin
    set inst [$block findInst $name]
    set place [place_of $inst]
    set key [list $kind $root_name $root_pin]
    if {![dict exists $roots $key]} {
        set leaves {}
        foreach net [equivalent_nets [boundary_net $kind $root_name $root_pin]] {
            foreach iterm [net_loads $net] {
                if {[string match *dbITerm* $iterm] && [is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend leaves $net
                    break
                }
            }
        }
        dict set roots $key $leaves
    }
    set leaves [dict get $roots $key]
    set neighbour ""
    foreach net $leaves {
        foreach iterm [net_loads $net] {
            set other [$iterm getInst]
            if {![is_flop $other] || [dict exists $movable [$other getName]]} continue
            set length [distance [place_of $other] $place]
            if {$neighbour eq "" || $length < $best} {
                set neighbour $other
                set best $length
            }
        }
    }
    if {$neighbour eq ""} {
        utl::error FLW 996 "eco netlist: no flop on the clock of $name"
    }
    set leaf [[$neighbour findITerm CLK] getNet]
    if {[llength [net_loads $leaf]] >= $fanout_limit} {
        set leaf [nearest_with_room $leaves $place]
    }
    set enable [[$neighbour findITerm SCE] getNet]
    if {[llength [net_loads $enable]] >= $fanout_limit} {
        set enable [nearest_with_room $enable_nets $place]
    }
    if {$leaf eq "" || $enable eq ""} {
        utl::error FLW 997 "eco netlist: no clock leaf or scan enable net with room near $name"
    }
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SCE] connect $enable
    move [$inst findITerm SCD] [[$neighbour findITerm SCD] getNet]
    move [$neighbour findITerm SCD] [[$inst findITerm Q] getNet]
    touch $leaf
    touch $enable
    utl::info FLW 985 "eco netlist: $name on [$leaf getName], in the chain ahead of [$neighbour getName]"
}

# nets over the fanout limit get buffers, the new loads first
set buffers 0
proc split_fanout {net} {
    set terms [lsearch -all -inline -glob [net_loads $net] *dbITerm*]
    set count [llength [net_loads $net]]
    if {$count <= $::fanout_limit} return
    set fresh {}
    foreach term $terms {
        if {[dict exists $::movable [[$term getInst] getName]]} {
            lappend fresh $term
        }
    }
    set moving [expr {$count - [llength $fresh] + ([llength $fresh] + 7) / 8 <= $::fanout_limit ? $fresh : $terms}]
    set keyed [lmap term $moving { list {*}[place_of $term] $term }]
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    for {set first 0} {$first < [llength $keyed]} {incr first $::fanout_limit} {
        set group [lrange $keyed $first [expr {$first + $::fanout_limit - 1}]]
        set name $::prefix\_fanout_[incr ::buffers]
        set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] $name]
        set output [odb::dbNet_create $::block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach item $group {
            move [lindex $item 2] $output
        }
        lassign [mean [lmap item $group { lrange $item 0 1 }]] x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        dict set ::movable $name 1
        lappend ::new_cells $name
        touch $net
        touch $output
    }
    split_fanout $net
}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        split_fanout $net
    }
}
utl::info FLW 986 "eco netlist: $isolated buffers ahead of critical nets, $buffers fanout buffers"

# new cells are legalized around the others
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of the touched nets routed again
set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::info FLW 987 "eco netlist: wires of $rerouted nets removed, [dict size $touched] nets touched"
global_route -end_incremental

# detailed route with the flow's settings, then antenna repair
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend arguments -output_drc $::env(REPORTS_DIR)/6_0_eco_netlist_drc.rpt -verbose 1
detailed_route {*}$arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
}
if {[check_antennas]} {
    utl::error FLW 988 "eco netlist: antenna violations remain"
}
if {![design_is_routed]} {
    utl::error FLW 989 "eco netlist: unrouted nets remain"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# cells and chains against the start
set added 0
set moved 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        utl::warn FLW 998 "eco netlist: $name moved"
    }
}
set removed [expr {[dict size $start_cells] - ([dict size $present] - $added)}]
set base [dict size $start_cells]
set share [expr {100.0 * ($moved + $resized) / $base}]
set report [open $::env(REPORTS_DIR)/6_0_eco_netlist.txt w]
puts $report "base instances      $base (fill left out)"
puts $report "cells added         $added"
puts $report "cells removed       $removed"
puts $report "cells moved         $moved"
puts $report "cells resized       $resized"
puts $report [format "moved or resized    %.3f%% of the base, limit 2%%" $share]
puts $report "wires removed       $rerouted, of [dict size $touched] nets the edit touched"
puts $report "buffers added       $isolated ahead of critical nets, $buffers for fanout"
set chains_after [chains]
for {set chain 0} {$chain < 8} {incr chain} {
    puts $report "chain $chain             [llength [lindex $chains_before $chain]] flops before, [llength [lindex $chains_after $chain]] after"
}
foreach name [lsort $removed_cells] {
    puts $report "removed $name"
}
close $report
set chain_file [open $::env(REPORTS_DIR)/6_0_eco_netlist_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    puts $chain_file "chain $chain: [join [lindex $chains_after $chain] { }]"
}
close $chain_file
utl::info FLW 999 "eco netlist: $added added, $removed removed, $moved moved, $resized resized of $base"
if {$share > 2.0} {
    utl::error FLW 979 "eco netlist: [format %.2f $share]% of the base moved or resized, over 2%"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
