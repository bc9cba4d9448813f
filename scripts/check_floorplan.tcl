# Holds a placed or later database (CHECK_ODB) and the flow settings
# (FLOW_CONFIG) to the plan's floorplan and scan targets. Prints each failure
# and exits 1 on any.

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}

# flow settings
# make reads the configuration, since the speed grade's includes the base's
# and changes some of its settings.
set names {FLOORPLAN_UTILIZATION SRAM_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
if {[catch {exec -ignorestderr [file join [file dirname [info script]] flow_settings.sh] $::env(FLOW_CONFIG) {*}$names 2>@1} output]} {
    puts $output
    fail "flow settings of $::env(FLOW_CONFIG) not read"
    exit 1
}
set settings {}
foreach line [split $output \n] {
    if {[regexp {^(\w+)=(.*?)\s*$} $line -> name value] && $value ne ""} {
        dict set settings $name $value
    }
}
foreach name $names {
    if {![dict exists $settings $name]} {
        fail "flow setting $name is missing"
        exit 1
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    return [expr {$value / $::dbu}]
}
set core [$block getCoreArea]

# utilization of cells and SRAMs over the core
proc utilization {block} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}

# The target holds at the first placement. Once the clk port drives a tree
# buffer, the tree, repair and fill have added cells, so the window is checked
# on the placed database of the same run: CHECK_PLACED_ODB, else 3_place.odb
# beside the checked one.
set target [dict get $settings FLOORPLAN_UTILIZATION]
set low [expr {$target - 2}]
set high [expr {$target + 4}]
set utilization [utilization $block]
set tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set tree 1
    }
}
if {$tree} {
    set placed_odb [file join [file dirname $::env(CHECK_ODB)] 3_place.odb]
    if {[info exists ::env(CHECK_PLACED_ODB)]} {
        set placed_odb $::env(CHECK_PLACED_ODB)
    }
    if {![file exists $placed_odb]} {
        fail "the database has a clock tree and no placed database $placed_odb is there for the utilization"
        exit 1
    }
    set placed_database [odb::dbDatabase_create]
    odb::read_db $placed_database $placed_odb
    set placed_utilization [utilization [[$placed_database getChip] getBlock]]
    odb::dbDatabase_destroy $placed_database
    puts [format "     utilization %.1f%% with the tree, repair and fill, %.1f%% at placement (%s)" \
        $utilization $placed_utilization $placed_odb]
    set utilization $placed_utilization
}
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% at placement outside %d..%d%%" $utilization $low $high]
} else {
    pass [format "utilization %.1f%% at placement within %d..%d%%" $utilization $low $high]
}

# SRAMs by master and path
set masters {ch RM_IHPSG13_1P_256x32_c2_bm_bist sv RM_IHPSG13_1P_256x48_c2_bm_bist}
foreach name {ch0 ch1 ch2 ch3 sv0 sv1 sv2 sv3} {
    set master [dict get $masters [string range $name 0 1]]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] instances of $master named $name"
        exit 1
    }
    set sram($name) [lindex $found 0]
    set box($name) [$sram($name) getBBox]
}

# orientation and place
set row_height 3.78
set grid [expr {round([$tech getManufacturingGrid])}]
set plan {ch0 R0 ch1 MX ch2 R0 ch3 MX sv0 R0 sv1 MX sv2 R0 sv3 MX}
dict for {name orientation} $plan {
    if {[$sram($name) getOrient] ne $orientation} {
        fail "$name is [$sram($name) getOrient], planned $orientation"
    }
    lassign [$sram($name) getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {[$sram($name) getPlacementStatus] ni {LOCKED FIRM}} {
        fail "$name is not fixed"
    }
}
foreach name [array names sram] {
    if {[$box($name) xMin] < [$core xMin] || [$box($name) yMin] < [$core yMin] ||
        [$box($name) xMax] > [$core xMax] || [$box($name) yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
}
proc near {a b} {
    return [expr {abs($a - $b) <= round(2 * $::row_height * $::dbu)}]
}
foreach name {ch0 ch1 ch2 ch3} {
    if {[$box($name) xMin] != [$core xMin]} {
        fail "$name is not on the west edge"
    }
}
foreach name {ch0 sv0 sv2} {
    if {![near [$box($name) yMax] [$core yMax]]} {
        fail "$name is not at the north edge"
    }
}
foreach name {ch3 sv1 sv3} {
    if {![near [$box($name) yMin] [$core yMin]]} {
        fail "$name is not at the south edge"
    }
}
if {!([$box(ch0) yMin] > [$box(ch1) yMax] && [$box(ch1) yMin] > [$box(ch2) yMax] && [$box(ch2) yMin] > [$box(ch3) yMax])} {
    fail "the west column is not ch0, ch1, ch2, ch3 from north to south"
}
foreach {north south} {sv0 sv1 sv2 sv3} {
    if {[$box($north) xMin] != [$box($south) xMin]} {
        fail "$north and $south are not aligned"
    }
}
if {[$box(sv0) xMax] >= [$box(sv2) xMin]} {
    fail "sv0 is not west of sv2"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach name {sv2 sv3} {
    set gap [expr {[$core xMax] - [$box($name) xMax]}]
    if {$gap >= $site_width} {
        fail [format "%s leaves %.2f um at the east edge" $name [um $gap]]
    }
}
set halo [expr {round([dict get $settings SRAM_HALO] * $dbu)}]
set corridor [um [expr {[$box(sv0) xMin] - [$box(ch0) xMax] - 2 * $halo}]]
if {$corridor < 150 || $corridor > 170} {
    fail [format "corridor %.1f um wide, planned 160" $corridor]
}
pass "SRAM orientations and places checked"

# halos: no other SRAM and no cell's centre within the halo of an SRAM
# Centres, because the globally placed design is not yet legal: a cell there
# may still overlap a halo's edge that legalization clears.
foreach name [array names sram] {
    set keep($name) [odb::Rect]
    $keep($name) init [expr {[$box($name) xMin] - $halo}] [expr {[$box($name) yMin] - $halo}] \
        [expr {[$box($name) xMax] + $halo}] [expr {[$box($name) yMax] + $halo}]
}
set intruders 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    set is_sram [expr {[[$inst getMaster] getType] eq "BLOCK"}]
    foreach name [array names sram] {
        if {$inst eq $sram($name)} continue
        if {$is_sram} {
            set inside [expr {[$inst_box xMax] > [$keep($name) xMin] && [$inst_box xMin] < [$keep($name) xMax] &&
                [$inst_box yMax] > [$keep($name) yMin] && [$inst_box yMin] < [$keep($name) yMax]}]
        } else {
            set inside [expr {$x > [$keep($name) xMin] && $x < [$keep($name) xMax] &&
                $y > [$keep($name) yMin] && $y < [$keep($name) yMax]}]
        }
        if {$inside} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies within the halo of $name"
            }
        }
    }
}
if {$intruders == 0} {
    pass "SRAM halos of [dict get $settings SRAM_HALO] um kept"
}

# pins on their planned edges
set die [$block getDieArea]
set corridor_west [expr {[$box(ch0) xMax] + $halo}]
set corridor_east [expr {[$box(sv0) xMin] - $halo}]
set edges {
    {slot_*} west {Metal3}
    {dec_*} east {Metal3}
    {pt_in*} south {Metal2 Metal4}
    {pt_out* clk rst_n apb_* test_mode scan_*} north {Metal2 Metal4}
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set planned ""
    foreach {patterns edge layers} $edges {
        foreach pattern $patterns {
            if {$planned eq "" && [string match $pattern $name]} {
                set planned $edge
                set planned_layers $layers
            }
        }
    }
    set pins [$bterm getBPins]
    if {$planned eq "" || [llength $pins] != 1} {
        fail "pin $name has no planned edge or [llength $pins] shapes"
        incr misplaced
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    switch $planned {
        west { set ok [expr {[$shape xMin] == [$die xMin] && $y > [$box(ch2) yMax] && $y < [$box(ch1) yMin]}] }
        east { set ok [expr {[$shape xMax] == [$die xMax] && $y > [$box(sv3) yMax] && $y < [$box(sv2) yMin]}] }
        south { set ok [expr {[$shape yMin] == [$die yMin] && $x >= $corridor_west && $x <= $corridor_east}] }
        north { set ok [expr {[$shape yMax] == [$die yMax] && $x >= $corridor_west && $x <= $corridor_east}] }
    }
    if {!$ok || $layer ni $planned_layers} {
        incr misplaced
        if {$misplaced <= 5} {
            fail "pin $name on $layer at ([um $x], [um $y]) is not on its $planned edge"
        }
    }
}
if {$misplaced == 0} {
    pass "every pin on its planned edge and layer"
}

# routing and supply layers
set layer_numbers {Metal1 1 Metal2 2 Metal3 3 Metal4 4 Metal5 5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $layer_numbers [dict get $settings $name]]} {
        fail "$name is [dict get $settings $name], not within Metal1 to Metal5"
    }
}
set top_metal2 0
set supply_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
                    incr supply_pins
                }
            }
        }
    }
}
if {$top_metal2} {
    fail "$top_metal2 supply shapes on TopMetal2"
}
if {$supply_pins == 0} {
    fail "no supply pins on TopMetal1"
}
pass "routing [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], supply pins on TopMetal1, TopMetal2 empty"

# every supply pin on the grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply net $net: $message"
    } else {
        pass "supply net $net connected"
    }
}

# scan chains
# The clock of a pin: follow its net back through buffers and clock gates to a port.
proc driver_of {net} {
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
proc is_flop {inst} {
    return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}
proc clock_of {flop} {
    set iterm [$flop findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}
# the scan inputs and scan_out ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet]]
                }
            }
        }
    }
    return $found
}

# distance between a pin's centre and a cell's, in x plus y
proc pin_distance {bterm inst} {
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set box [$inst getBBox]
    set dx [expr {abs([$shape xMin] + [$shape xMax] - [$box xMin] - [$box xMax]) / 2.0}]
    set dy [expr {abs([$shape yMin] + [$shape yMax] - [$box yMin] - [$box yMax]) / 2.0}]
    return [um [expr {$dx + $dy}]]
}

# A synchronizer's first stage samples a port or a flop of another clock.
proc first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match *dbBTerm* $driver]} {
            return 1
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return [expr {[clock_of $inst] ne [clock_of $flop]}]
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set flops 0
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        incr flops
    }
}
set chained 0
set lengths {}
set ends {}
for {set chain 0} {$chain < 8} {incr chain} {
    set start [$block findBTerm scan_in\[$chain\]]
    set net [$start getNet]
    set length 0
    set clocks {}
    set first ""
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $flops} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain: [llength $loads] scan loads after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set ended [expr {[$load getName] eq "scan_out\[$chain\]"}]
            if {!$ended} {
                fail "chain $chain ends on [$load getName]"
            }
            break
        }
        set last [$load getInst]
        if {$first eq ""} {
            set first $last
        }
        dict set clocks [clock_of $last] 1
        incr length
        set net [[$last findITerm Q] getNet]
    }
    incr chained $length
    lappend lengths $length
    set planned_clock [expr {$chain == 7 ? "apb_pclk" : "clk"}]
    if {$ended && [dict keys $clocks] ne $planned_clock} {
        fail "chain $chain runs on [dict keys $clocks], planned $planned_clock"
    }
    if {$last ne "" && [first_stage $last]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$ended} {
        dict set ends $chain [list $planned_clock $length $first [pin_distance $start $first] \
            $last [pin_distance [$block findBTerm scan_out\[$chain\]] $last]]
    }
}
if {$chained != $flops} {
    fail "the chains hold $chained of $flops scan flops"
}
# An ECO revision stitches its new flip-flops into the nearest existing chain,
# so its chains may part by as many flops as it added.
set core_lengths [lrange $lengths 0 6]
set spread [expr {[info exists ::env(CHAIN_SPREAD)] ? $::env(CHAIN_SPREAD) : 1}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > $spread} {
    fail "clk chains differ by more than $spread flops: $core_lengths"
}
pass "scan chains of $lengths flops"

# chain ends
# The scan ports' func budget is half the clk period, 2.85 ns in the speed
# grade, so each clk chain should start and end on a register beside its scan
# pin. A distance runs from the pin's centre to the register's, in x plus y.
# CHAIN_END_DISTANCE bounds the clk chains' ends; the default of 2,500 um
# passes the base, whose ends lie up to 2,449 um from their pins. Chain 7 runs
# on apb_pclk and is only reported.
set end_bound [expr {[info exists ::env(CHAIN_END_DISTANCE)] ? $::env(CHAIN_END_DISTANCE) : 2500}]
if {![string is double -strict $end_bound]} {
    fail "CHAIN_END_DISTANCE is $end_bound, not a distance in um"
    set end_bound 0
}
puts [format "     %-5s %-8s %5s %11s %12s  %s" chain clock flops "scan_in um" "scan_out um" "first and last register"]
set farthest 0.0
set over 0
dict for {chain end} $ends {
    lassign $end clock length first in last out
    puts [format "     %-5d %-8s %5d %11.1f %12.1f  %s, %s" $chain $clock $length $in $out [$first getName] [$last getName]]
    if {$clock ne "clk"} continue
    set farthest [expr {max($farthest, $in, $out)}]
    foreach {distance verb pin} [list $in starts scan_in $out ends scan_out] {
        if {$distance > $end_bound} {
            fail [format "chain %d %s %.1f um from %s\[%d\], over %s um" $chain $verb $distance $pin $chain $end_bound]
            incr over
        }
    }
}
if {[dict size $ends] != 8} {
    fail "chain ends measured on [dict size $ends] of 8 chains"
} elseif {$over == 0} {
    pass [format "clk chain ends within %.1f um of their scan pins, bound %s um" $farthest $end_bound]
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
