# SRAM clock branch
# The eight SRAM clock pins, detached before the tree (sram_clock_detach.tcl),
# hang on a branch taken beside the core tree's root buffers.
# The lead covers the SRAMs' input hold (design review, R3).
#
# The tree builder stops an H-tree at eight sinks a leaf, which left 1,400 um
# of unbuffered wire to each SRAM and 0.8 ns of clock slew. So each SRAM gets a
# chain of its own from the branch root: upright from the root to its pin band,
# then along the band, with a repeater every 300 um and the last one beside its
# clock pin. Buffers at the start of each chain then trim its lead at the
# slow corner.
#
# The trim aims at 0.95 ns, above the plan's 0.8 ns, because the lead shrinks
# once the layout is extracted and by a different amount in each run: from
# 0.80 ns at the tree to 0.78 ns in route-02, but to 0.65 ns in route-03, where
# 32 SRAM data inputs then missed hold at the slow corner by up to 0.14 ns.

# The speed grade sets its own target from its read budget (SRAM_CLOCK_LEAD_TARGET).
set sram_clock_lead_target 0.95
if {[info exists ::env(SRAM_CLOCK_LEAD_TARGET)]} {
    set sram_clock_lead_target $::env(SRAM_CLOCK_LEAD_TARGET)
}
set sram_clock_spacing 300.0

source [file join [file dirname [info script]] sram_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater [[ord::get_db] findMaster sg13g2_buf_8]

# a placed buffer from one net to a new one
proc clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# branch root beside the core tree's root buffers
# The root shares the port's wire to the center with the core tree. That wire
# is estimated about 0.5 ns slower before routing than extraction finds it, so
# a branch taken at the pin instead lost that much lead in the routed design.
set port_net [[$block findBTerm clk] getNet]
set root_x 0
set root_y 0
set loads [$port_net getITerms]
foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set root_x [expr {$root_x + double($x) / [llength $loads]}]
    set root_y [expr {$root_y + double($y) / [llength $loads]}]
}
set root [clock_buffer [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root $port_net $root_x $root_y]
set root_net [[$root findITerm X] getNet]

# one chain for each SRAM
# The run along the pin band keeps 10 um off the macro, on its pin side.
set chains {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    regexp {([a-z]+\d)\.macro$} [$inst getName] -> name
    set pin [$inst findITerm A_CLK]
    set pin_box [$pin getBBox]
    set macro [$inst getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y} {
        set band_y [expr {[$macro yMin] - 10 * $dbu}]
    } else {
        set band_y [expr {[$macro yMax] + 10 * $dbu}]
    }

    set down [expr {abs($root_y - $band_y)}]
    set along [expr {abs($pin_x - $root_x)}]
    set length [expr {$down + $along}]
    set stages [expr {max(1, int(ceil($length / ($sram_clock_spacing * $dbu))))}]
    set net $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set travelled [expr {$length * $stage / $stages}]
        if {$travelled <= $down} {
            set x $root_x
            set y [expr {$root_y + ($band_y > $root_y ? 1 : -1) * $travelled}]
        } else {
            set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($travelled - $down)}]
            set y $band_y
        }
        set buffer [clock_buffer $repeater sram_clock_${name}_$stage $net $x $y]
        set net [[$buffer findITerm X] getNet]
    }
    $pin connect $net
    dict set chains $name [list [sta::find_pin "[$inst getName]/A_CLK"] [list sram_clock_${name}_1]]
    utl::info FLW 958 [format "sram clock: %s chain of %d repeaters over %.0f um" $name $stages [expr {$length / $dbu}]]
}
global_connect
estimate_parasitics -placement

# register trunk
# The lead can be no larger than the register tree's delay less the slowest
# chain's, and a tree with buffers every 200 um left three chains of the
# two-lane placement 0.10 to 0.14 ns short. Until every untrimmed chain reaches
# the target, the registers get one more buffer of a common trunk after the
# branch root. The timer credits a common path back on register-to-register
# checks, so the trunk costs none of their hold margin, where a slower tree
# would.
set ::sram_register_mean [lindex [dict get [register_arrivals] slow] 0]
proc chain_lead {pin} {
    return [expr {$::sram_register_mean - [dict get [sram_pin_arrival $pin] slow]}]
}
set trunk_loads {}
foreach load [$port_net getITerms] {
    if {![$load isOutputSignal] && [[$load getInst] getName] ne "sram_clock_root"} {
        lappend trunk_loads [sta::find_pin [$load getName]]
    }
}
for {set stage 0} {$stage < 8} {incr stage} {
    set leads {}
    dict for {name chain} $chains {
        lappend leads [chain_lead [lindex $chain 0]]
    }
    if {[tcl::mathfunc::min {*}$leads] >= $sram_clock_lead_target - 0.02} break
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $trunk_loads \
        -location [list [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]] \
        -buffer_name sram_clock_trunk -net_name sram_clock_trunk_net
    estimate_parasitics -placement
    set ::sram_register_mean [lindex [dict get [register_arrivals] slow] 0]
}
foreach net [$block getNets] {
    if {[string match sram_clock_trunk_net* [$net getName]]} {
        $net setSigType CLOCK
    }
}
utl::info FLW 955 [format "sram clock: %d trunk buffers, registers at %.3f ns mean at slow" \
    [llength [get_cells -quiet sram_clock_trunk*]] $::sram_register_mean]

# trim each chain's lead
# A round adds a buffer at the head of each chain that leads by more than the
# target and the tolerance, or takes one out where it leads by less. A chain is
# done once it is within the tolerance or its last step overshot.

proc trim_chains {target tolerance} {
    upvar chains chains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set open [dict keys $chains]
    set last {}
    for {set round 0} {[llength $open] && $round < 24} {incr round} {
        set next {}
        foreach name $open {
            lassign [dict get $chains $name] pin heads
            set lead [chain_lead $pin]
            set head [lindex $heads end]
            if {$lead > $target + $tolerance} {
                set step add
            } elseif {$lead < $target - $tolerance && [llength $heads] > 1} {
                set step remove
            } else {
                continue
            }
            if {![dict exists $last $name] || [dict get $last $name] eq $step} {
                lappend next $name
            }
            dict set last $name $step

            if {$step eq "add"} {
                set before [lmap cell [get_cells -quiet sram_clock_${name}_trim*] { get_full_name $cell }]
                lassign [[$block findInst $head] getLocation] x y
                insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $head/A] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name sram_clock_${name}_trim -net_name sram_clock_${name}_trim_net
                foreach cell [get_cells sram_clock_${name}_trim*] {
                    if {[get_full_name $cell] ni $before} {
                        lappend heads [get_full_name $cell]
                    }
                }
            } else {
                remove_buffers [get_cells $head]
                set heads [lrange $heads 0 end-1]
            }
            dict set chains $name [list $pin $heads]
        }
        set open $next
        estimate_parasitics -placement
    }
}

# Legalizing moves the trim buffers that start at one spot, so the chains are
# trimmed again once placed.
trim_chains $sram_clock_lead_target 0.04
detailed_placement
estimate_parasitics -placement
trim_chains $sram_clock_lead_target 0.04
global_connect
estimate_parasitics -placement

foreach name [dict keys $chains] {
    set lead [chain_lead [lindex [dict get $chains $name] 0]]
    set trimmers [llength [get_cells -quiet sram_clock_${name}_trim*]]
    utl::info FLW 957 [format "sram clock: %s leads by %.3f ns at slow with %d trim buffers" $name $lead $trimmers]
    if {$lead < $sram_clock_lead_target - 0.1} {
        utl::warn FLW 956 [format "sram clock: %s leads by %.3f ns at slow, under the target of %.2f ns" \
            $name $lead $sram_clock_lead_target]
    }
}
