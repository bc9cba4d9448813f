# ECO 3 on the spares revision's routed database, metal only: spare cells and
# existing cells are rewired, none is added, removed, moved or resized. Each
# new register and gate takes the nearest free spare of its kind to the cells
# it works with, and each new register a spare flip-flop of its own clock,
# already on a leaf of that clock's tree and in a chain of that clock.
# The gate-level difference comes from synthesizing ECO 2's and ECO 3's RTL;
# the sign-off's equivalence check proves this netlist against ECO 3's.
# The unnamed cells and nets below (_42699_, _19351_, _21226_, _00908_,
# _19134_ and _19135_) are those of the tape-out base's synthesis from the
# mended RTL.

set used {}

# port or register that a clock pin hangs on, through the tree
proc clock_root {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest free spare of a role (mux, nand, flop and so on) to a cell, a
# flip-flop on the clock given
proc take {role anchor {clock ""}} {
    set anchor_inst [$::block findInst $anchor]
    if {$anchor_inst eq "NULL"} {
        utl::error FLW 850 "stop switch: no cell $anchor"
    }
    lassign [centre $anchor_inst] x y
    set best ""
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare\[0-9\]+_${role}\[0-9\]*\$" $name] || $name in $::used} continue
        if {$clock ne "" && [clock_root [$inst findITerm CLK]] ne $clock} continue
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    if {$best eq ""} {
        utl::error FLW 851 "stop switch: no free spare $role near $anchor"
    }
    lassign $best distance name
    lappend ::used $name
    utl::info FLW 852 [format "stop switch: %s for %s, %.0f um from %s" $name $role [expr {$distance / 1000.0}] $anchor]
    return $name
}

# net on a pin, and the net that an input port's buffer drives
# The database escapes the brackets of hierarchical names, as in
# u_scheduler.pair_config\[0\]; port names have none.
proc net_at {inst pin} {
    return [[[[$::block findInst $inst] findITerm $pin] getNet] getName]
}

proc buffered_input {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL"} {
            return [[$output getNet] getName]
        }
    }
    utl::error FLW 853 "stop switch: no buffer on port $port"
}

# A new register with a reset takes the branch of its domain's reset tree
# nearest to it that has a load to spare under the fanout limit of 8, as the
# tree's root may run on Metal5, which the change must leave as it is.
proc reset_branch {root flop} {
    lassign [centre [$::block findInst $flop]] x y
    set best ""
    set pending [list [$::block findNet $root]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        set nearest ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lassign [centre $inst] load_x load_y
                set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        if {$nearest ne "" && $loads < 8 && ($best eq "" || $nearest < [lindex $best 0])} {
            set best [list $nearest [$net getName]]
        }
    }
    if {$best eq ""} {
        utl::error FLW 855 "stop switch: no branch of $root with a load to spare"
    }
    utl::info FLW 856 [format "stop switch: %s resets %s, %.0f um to its nearest register" \
        [lindex $best 1] $flop [expr {[lindex $best 0] / 1000.0}]]
    return [lindex $best 1]
}

# A design net at the fanout limit of 8 takes no further load. Its signal then
# comes from a spare buffer, which also takes over the net's load nearest to
# it, so that both nets stay within the limit.
proc tap {net_name near} {
    set net [eco_net $net_name]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads < 8} {
        return $net_name
    }
    set buffer [take buf $near]
    lassign [centre [$::block findInst $buffer]] x y
    set nearest ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    set tapped stop_switch_tap[incr ::taps]
    eco_new_net $tapped
    eco_connect $buffer A $net_name
    eco_connect $buffer X $tapped
    eco_connect [lindex $nearest 1] [lindex $nearest 2] $tapped
    utl::info FLW 857 "stop switch: $net_name has $loads loads, $buffer drives $tapped to [lindex $nearest 1]/[lindex $nearest 2] and the new load"
    return $tapped
}
set taps 0

# a spare flip-flop becomes a register: its output net takes the RTL
# register's name and keeps its scan load
proc register {flop name data {reset ""}} {
    eco_rename_net [net_at $flop Q] $name
    eco_connect $flop D $data
    if {$reset ne ""} {
        eco_connect $flop RESET_B $reset
    }
}

proc gate {cell args} {
    foreach {pin net} $args {
        eco_connect $cell $pin $net
    }
}

# the spares, near the registers they join
# These multiplexers' output pins lie under other nets' Metal2 wiring, which
# the change holds, so the router cannot reach them
# (eco/stop_switch/covered_outputs.py on the tape-out base's DEF).
lappend ::used spare00_mux spare04_mux spare12_mux spare15_mux spare25_mux spare29_mux spare44_mux

set control_flop [take flop {apb_prdata\[12\]$_SDFF_PP0_} apb_pclk]
set control_mux [take mux $control_flop]
set held_flop [take flop {u_cdc.held_count\[0\]$_DFF_P_} apb_pclk]
set held_mux [take mux $held_flop]
set config_flop [take flop {config_count\[0\]$_DFF_PN0_} clk]
set config_mux [take mux $config_flop]
set pair0_flop [take flop {u_scheduler.final_half$_DFFE_PN0P_} clk]
set pair0_mux [take mux $pair0_flop]

# The second pair's register takes a group whose multiplexer is free as well,
# since a multiplexer 227 um from its flop gave the register's net an antenna
# violation. The selection and the gate are the first pair's group's gates.
set pair1_flop [take flop spare43_mux clk]
set pair1_mux [take mux $pair1_flop]
set pair1_nor [take nor $pair1_flop]
set select_inverter [take inv $pair0_flop]
set select_nor [take nor $pair0_flop]
set select_aoi [take aoi $pair0_flop]
set stop_nand [take nand $pair0_flop]
set stop_inverter [take inv $pair0_flop]
set read_nand [take nand {apb_prdata\[12\]$_SDFF_PP0_}]
set hit_nor [take nor $read_nand]
set read_nor [take nor $read_nand]
set read_inverter [take inv $read_nand]

# new nets
foreach name {stop_switch_d1 stop_switch_d2 stop_switch_d3 stop_switch_d4 stop_switch_d5
    stop_switch_enable1 stop_switch_first_n stop_switch_first stop_switch_on stop_switch_gate_n stop_switch_gate
    stop_switch_read_n stop_switch_hit stop_switch_read_inverse
    stop_switch_read} {
    eco_new_net $name
}

# CONTROL[12], written by the CONTROL write like its neighbours
register $control_flop register_stop_off stop_switch_d1 [reset_branch apb_reset_n $control_flop]
gate $control_mux S [tap u_apb_regs.u_control_gate.enable $control_mux] A0 register_stop_off \
    A1 [tap [buffered_input {apb_pwdata[12]}] $control_mux] X stop_switch_d1

# its holding register in the crossing, loaded with the others
register $held_flop u_cdc.held_stop_off stop_switch_d2
gate $held_mux S [tap u_cdc.copy_hold $held_mux] A0 u_cdc.held_stop_off A1 register_stop_off X stop_switch_d2

# the core's copy, loaded on the synchronized acknowledge
register $config_flop config_stop_off stop_switch_d3 [reset_branch core_reset_n $config_flop]
gate $config_mux S [tap u_cdc.u_copy_gate.enable $config_mux] A0 config_stop_off A1 u_cdc.held_stop_off X stop_switch_d3

# each channel pair's switch, loaded with the pair's configuration
register $pair0_flop {u_scheduler.pair_config\[0\].stop_off_register} stop_switch_d4
gate $pair0_mux S [tap {u_scheduler.pair_config\[0\].u_config_gate.enable} $pair0_mux] \
    A0 {u_scheduler.pair_config\[0\].stop_off_register} A1 config_stop_off X stop_switch_d4
register $pair1_flop {u_scheduler.pair_config\[1\].stop_off_register} stop_switch_d5
# The second pair's clock gate enable runs on Metal5, which the change holds,
# so its NOR2 is repeated on a spare from the same two inputs.
gate $pair1_nor A [tap _19135_ $pair1_nor] B [tap _19134_ $pair1_nor] Y stop_switch_enable1
gate $pair1_mux S stop_switch_enable1 \
    A0 {u_scheduler.pair_config\[1\].stop_off_register} A1 config_stop_off X stop_switch_d5

# the decoded pair's switch holds off the stop
# The stop's inverse (_19339_) is a NAND3 of the stop conditions and reaches
# the stop pending flag and the final half flag. The switch gates the NAND3's
# input C (C and not off), so that the stop's own net keeps its pins and its
# Metal5 wiring. stop_switch_on is the decoded pair's switch inverted.
set stop_input [net_at _42699_ C]
gate $select_inverter A {u_scheduler.pair_config\[0\].stop_off_register} Y stop_switch_first_n
gate $select_nor A [tap u_scheduler.decode_pair $select_nor] B stop_switch_first_n Y stop_switch_first
gate $select_aoi A1 [tap u_scheduler.decode_pair $select_aoi] A2 {u_scheduler.pair_config\[1\].stop_off_register} \
    B1 stop_switch_first Y stop_switch_on
gate $stop_nand A $stop_input B stop_switch_on Y stop_switch_gate_n
gate $stop_inverter A stop_switch_gate_n Y stop_switch_gate
eco_connect _42699_ C stop_switch_gate

# read-back of CONTROL[12]
# The bit read before the change is 0 whenever CONTROL is addressed, so the
# new bit is ORed in: the read's load condition (_21226_ is its inverse) with
# the CONTROL decode (_19351_) and the switch. The gates are one group's, near
# the register, since the group's multiplexer is taken and a farther one gave
# the read-back net an antenna violation.
gate $read_nand A [tap _19351_ $read_nand] B register_stop_off Y stop_switch_read_n
gate $hit_nor A stop_switch_read_n B [tap _21226_ $hit_nor] Y stop_switch_hit
gate $read_nor A [tap _00908_ $read_nor] B stop_switch_hit Y stop_switch_read_inverse
gate $read_inverter A stop_switch_read_inverse Y stop_switch_read
eco_connect {apb_prdata\[12\]$_SDFF_PP0_} D stop_switch_read
