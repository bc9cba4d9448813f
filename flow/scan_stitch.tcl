# Stitches the scan chains by location after global placement: seven balanced
# chains on clk and one on apb_pclk, from scan_in[i] to scan_out[i], with
# scan_en on every scan enable. OpenROAD's execute_dft_plan is not used: it
# mixes clocks in a chain and may end a chain on a synchronizer's first stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the driver of a net, as an instance terminal or a port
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

# a one-input cell that passes its input on: buffer, inverter or clock gate
proc pass_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            return $iterm
        }
    }
    return ""
}

# the port or flop output that a pin's net comes from, through buffers and gates
proc source_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            return $driver
        }
        set iterm [pass_input $inst]
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

proc flop_clock {flop} {
    set root [source_of [$flop findITerm CLK]]
    if {$root eq "" || ![string match *dbBTerm* $root]} {
        utl::error FLW 930 "scan: no clock port found for [$flop getName]"
    }
    return [$root getName]
}

# A synchronizer's first stage samples a port or a flop of the other clock.
# Ending a chain on one would give it a second load, which the crossing check rejects.
proc first_stage {flop} {
    set source [source_of [$flop findITerm D]]
    if {$source eq ""} {
        return 0
    }
    if {[string match *dbBTerm* $source]} {
        return 1
    }
    return [expr {[flop_clock [$source getInst]] ne [flop_clock $flop]}]
}

# A flop without a reset has its reset pin tied high.
proc has_reset {flop} {
    set net [[$flop findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    if {[string match *dbBTerm* $driver]} {
        return 1
    }
    return [expr {![regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]}]
}

# A chain ends on a flop with a reset, so that scan_out is known after reset.
# A flop whose output is already a port cannot end a chain either.
proc chain_end_ok {flop} {
    set net [[$flop findITerm Q] getNet]
    return [expr {[has_reset $flop] && ![first_stage $flop] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)}]
}

proc position {flop} {
    set box [$flop getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a chain from north to south in 40 um bands, alternating direction.
proc serpentine {flops} {
    set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach flop $flops {
        lassign [position $flop] x y
        set row [expr {-($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The ports were buffered before the chains existed, so each scan_in port
# gets its buffer here, beside the pin.
proc buffered_input {name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset [expr {10 * [$block getDbUnitsPerMicron]}]
    set port [$block findBTerm $name]
    set buffer_name port_buffer_[string trim [regsub -all {\W+} $name _] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $buffer_name]
    set output [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect [net_of_port $name]
    [$buffer findITerm X] connect $output
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max([$box yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# flops by clock
set clocked {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]]} {
        dict lappend clocked [flop_clock $inst] $inst
    }
}
foreach clock [dict keys $clocked] {
    if {$clock ni {clk apb_pclk}} {
        utl::error FLW 931 "scan: [llength [dict get $clocked $clock]] flops on clock $clock"
    }
}

# seven clk chains in stripes of equal count from west to east
set core_flops [lsort -integer -index 0 [lmap flop [dict get $clocked clk] { list [lindex [position $flop] 0] $flop }]]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    set chains($chain) [serpentine [lmap item [lrange $core_flops $first $last] { lindex $item 1 }]]
}
set chains(7) [serpentine [dict get $clocked apb_pclk]]

# chains by clock gate
# With SCAN_ORDER_BY_GATE set, each chain runs south through its gated flops
# and back north through the flops of the free tree, and along a band it keeps
# to the last flop's gate where one lies within 20 um ahead. A hop between two
# clock branches keeps little of its clock path in common, so it carries their
# skew and the derate on both, and the free tree is the late end of the tree.
# In the base's tree stage, 542 hops from a gate to the free tree took 356 of
# the 685 hold buffers between scan flops, and 2,717 hops between two gates
# took 295.
proc clock_gate {flop} {
    set iterm [$flop findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set iterm [pass_input $inst]
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

proc serpentine_by_gate {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {40 * $dbu}]
    set reach [expr {20 * $dbu}]
    set rows {}
    foreach flop $flops {
        lassign [position $flop] x y
        set row [expr {-($y / $band)}]
        dict lappend rows $row [list [expr {$row % 2 ? -$x : $x}] $flop [clock_gate $flop]]
    }
    set order {}
    set gate ""
    foreach row [lsort -integer [dict keys $rows]] {
        set left [lsort -integer -index 0 [dict get $rows $row]]
        while {[llength $left]} {
            set pick 0
            set front [lindex $left 0 0]
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [lindex $left $index] along flop flop_gate
                if {$along - $front > $reach} break
                if {$flop_gate eq $gate} {
                    set pick $index
                    break
                }
            }
            lassign [lindex $left $pick] along flop gate
            lappend order $flop
            set left [lreplace $left $pick $pick]
        }
    }
    return $order
}

# The one hop from a gate to the free tree is where the passes meet.
proc gate_passes {flops} {
    set free {}
    set gated {}
    foreach flop $flops {
        if {[clock_gate $flop] eq ""} {
            lappend free $flop
        } else {
            lappend gated $flop
        }
    }
    return [concat [serpentine_by_gate $gated] [lreverse [serpentine $free]]]
}

set by_gate [expr {[info exists ::env(SCAN_ORDER_BY_GATE)] && $::env(SCAN_ORDER_BY_GATE)}]
if {$by_gate} {
    for {set chain 0} {$chain < 8} {incr chain} {
        set chains($chain) [gate_passes $chains($chain)]
    }
}

# chain ends beside their pins
# With SCAN_ENDS_AT_PINS set, as in the speed grade, each clk chain starts on
# the flop nearest its scan_in pin and ends on the flop nearest its scan_out
# pin that may end a chain, port registers left out. The stripes are then cut
# from the other flops, and each runs south along its west half and back north
# along its east half, so that both of its ends face the pins on the north
# edge. The base keeps its stripe ends, which lie up to 2,450 um from their
# pins, counted along x and y.
proc pin_distance {flop port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    lassign [position $flop] x y
    return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# A port's flop, directly or through the port's buffer, would carry the hop to
# the rest of the chain on its port path.
proc drives_port {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc nearest_flop {port flops taken eligible} {
    set best {}
    foreach flop $flops {
        if {[dict exists $taken [$flop getName]] || [drives_port $flop] || ($eligible && ![chain_end_ok $flop])} continue
        set distance [pin_distance $flop $port]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $flop]
        }
    }
    return $best
}

# a stripe south along its west half, then north along its east half
proc turn_back {flops} {
    set by_x [lsort -integer -index 0 [lmap flop $flops { list [lindex [position $flop] 0] $flop }]]
    set half [expr {[llength $by_x] / 2}]
    set west [serpentine [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]]
    set east [serpentine [lmap item [lrange $by_x $half end] { lindex $item 1 }]]
    return [concat $west [lreverse $east]]
}

set ends_at_pins [expr {[info exists ::env(SCAN_ENDS_AT_PINS)] && $::env(SCAN_ENDS_AT_PINS)}]
if {$ends_at_pins} {
    set taken {}
    for {set chain 0} {$chain < 7} {incr chain} {
        lassign [nearest_flop scan_in\[$chain\] [dict get $clocked clk] $taken 0] start_distance chain_start($chain)
        dict set taken [$chain_start($chain) getName] 1
        lassign [nearest_flop scan_out\[$chain\] [dict get $clocked clk] $taken 1] end_distance chain_end($chain)
        dict set taken [$chain_end($chain) getName] 1
        utl::info FLW 935 [format "scan: chain %d starts %.0f um from scan_in and ends %.0f um from scan_out" \
            $chain [expr {double($start_distance) / $dbu}] [expr {double($end_distance) / $dbu}]]
    }
    set core_flops [lsort -integer -index 0 [lmap flop [dict get $clocked clk] {
        if {[dict exists $taken [$flop getName]]} continue
        list [lindex [position $flop] 0] $flop
    }]]
    set count [llength $core_flops]
    for {set chain 0} {$chain < 7} {incr chain} {
        set first [expr {$chain * $count / 7}]
        set last [expr {($chain + 1) * $count / 7 - 1}]
        set stripe [turn_back [lmap item [lrange $core_flops $first $last] { lindex $item 1 }]]
        if {$by_gate} {
            set stripe [gate_passes $stripe]
        }
        set chains($chain) [concat [list $chain_start($chain)] $stripe [list $chain_end($chain)]]
    }

    # no port register drives a long hop
    # A stripe crosses the SRAM rows, so the serpentine jumps hundreds of um
    # where a band holds no flop. A port register before such a jump hands the
    # jump to the nearest other flop ahead of it in the chain, which moves to
    # just after it.
    set hop [expr {100 * $dbu}]
    set moved 0
    for {set chain 0} {$chain < 7} {incr chain} {
        set flops $chains($chain)
        for {set index 1} {$index < [llength $flops] - 2} {incr index} {
            set flop [lindex $flops $index]
            lassign [position $flop] x y
            lassign [position [lindex $flops [expr {$index + 1}]]] next_x next_y
            if {![drives_port $flop] || abs($x - $next_x) + abs($y - $next_y) <= $hop} continue
            for {set other [expr {$index - 1}]} {$other > 0 && [drives_port [lindex $flops $other]]} {incr other -1} {}
            if {$other <= 0} continue
            set carrier [lindex $flops $other]
            set flops [linsert [lreplace $flops $other $other] $index $carrier]
            incr moved
        }
        set chains($chain) $flops
    }
    utl::info FLW 936 "scan: $moved long hops taken off port registers"
}

# a chain with no flop to end on
# A stripe of datapath flops alone may hold no flop with a reset. It then takes
# the one of a neighbouring stripe nearest to it in x, which ends it. The other
# chains keep their order.
proc ends_ok {flops} {
    foreach flop $flops {
        if {[chain_end_ok $flop]} {
            return 1
        }
    }
    return 0
}

for {set chain 0} {$chain < 7} {incr chain} {
    if {[ends_ok $chains($chain)]} continue
    set xs [lmap flop $chains($chain) { lindex [position $flop] 0 }]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set best ""
    foreach neighbour [list [expr {$chain - 1}] [expr {$chain + 1}]] {
        if {$neighbour < 0 || $neighbour > 6} continue
        set flops $chains($neighbour)
        for {set index 1} {$index < [llength $flops] - 1} {incr index} {
            set flop [lindex $flops $index]
            if {![chain_end_ok $flop]} continue
            set x [lindex [position $flop] 0]
            set distance [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $neighbour $index]
            }
        }
    }
    if {$best eq ""} continue
    lassign $best distance neighbour index
    set flop [lindex $chains($neighbour) $index]
    set chains($neighbour) [lreplace $chains($neighbour) $index $index]
    lappend chains($chain) $flop
    utl::info FLW 937 [format "scan: chain %d ends on %s of chain %d, %.0f um beyond its stripe" \
        $chain [$flop getName] $neighbour [expr {double($distance) / $dbu}]]
}

# the scan enable
set enable [net_of_port scan_en]
foreach clock [dict keys $clocked] {
    foreach flop [dict get $clocked $clock] {
        [$flop findITerm SCE] connect $enable
    }
}

# chains
set tie_cells {}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops $chains($chain)

    # the last flop that may end the chain moves to the end
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && ![chain_end_ok [lindex $flops $end]]} {
        incr end -1
    }
    if {![chain_end_ok [lindex $flops $end]]} {
        utl::error FLW 934 "scan: chain $chain has no flop with a reset to end on"
    }
    set flops [linsert [lreplace $flops $end $end] end [lindex $flops $end]]

    set previous [buffered_input scan_in\[$chain\]]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm Q] connect $previous
        }
    }

    # The RTL ties scan_out low; the port moves to the last flop's output.
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        lappend tie_cells {*}[lmap iterm [$old getITerms] { $iterm getInst }]
    }
    set chains($chain) $flops
    utl::info FLW 932 "scan: chain $chain on [expr {$chain == 7 ? "apb_pclk" : "clk"}], [llength $flops] flops"
}

# remove the ties and port buffers that drove scan_out and now drive nothing
set removed 0
while {[llength $tie_cells]} {
    set inst [lindex $tie_cells 0]
    set tie_cells [lrange $tie_cells 1 end]
    if {[catch {$inst getName}]} continue
    set loads 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        } else {
            lappend inputs $net
        }
    }
    if {$loads == 0 && [regexp {^sg13g2_(tie|buf)} [[$inst getMaster] getName]]} {
        foreach net $inputs {
            set driver [net_driver $net]
            if {$driver ne "" && ![string match *dbBTerm* $driver]} {
                lappend tie_cells [$driver getInst]
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
utl::info FLW 933 "scan: removed $removed tie and buffer cells from scan_out"
