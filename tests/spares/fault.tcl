# One fault in a copy of FAULT_ODB, written to FAULT_OUT. FAULT is one of
#   remove_group GROUP    every spare of the group removed
#   move NAME             the spare one site east
#   master NAME MASTER    the spare's master swapped
#   add_cell X Y          a NAND2 with a net of its own added at (X, Y) um
#   tie NAME COUNT        COUNT more NAND2 inputs on the tie's net
#   unchain NAME          the spare flop taken out of its scan chain
#   clock NAME PORT       the spare flop clocked straight from the port
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set arguments [lassign $::env(FAULT) fault]

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL no instance $name"
        exit 1
    }
    $inst setDoNotTouch 0
    return $inst
}
proc add_nand {name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_nand2_1] $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    return $inst
}

switch $fault {
    remove_group {
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match spare[lindex $arguments 0]_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "fault: $removed spares of group [lindex $arguments 0] removed"
    }
    move {
        set inst [spare [lindex $arguments 0]]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 480}] $y
        $inst setPlacementStatus $status
        puts "fault: [$inst getName] moved one site east"
    }
    master {
        lassign $arguments name master
        set inst [spare $name]
        $inst swapMaster [$db findMaster $master]
        puts "fault: $name is now $master"
    }
    add_cell {
        lassign $arguments x y
        set inst [add_nand far_cell $x $y]
        [$inst findITerm Y] connect [odb::dbNet_create $block far_cell]
        puts "fault: far_cell added at ($x, $y)"
    }
    tie {
        lassign $arguments name count
        set inst [spare $name]
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        for {set index 0} {$index < $count} {incr index} {
            [[add_nand tie_load_$index [expr {$x / 1000.0}] [expr {$y / 1000.0 + 10}]] findITerm A] connect $net
        }
        puts "fault: $count inputs added on [$net getName]"
    }
    unchain {
        # The chain's driver ahead of the flop takes over the flop's scan output
        # net, and the flop's scan input is tied to its data input.
        set inst [spare [lindex $arguments 0]]
        set scan_in [[$inst findITerm SCD] getNet]
        set scan_out [[$inst findITerm Q] getNet]
        foreach iterm [$scan_in getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
        [$inst findITerm Q] disconnect
        $driver disconnect
        $driver connect $scan_out
        puts "fault: [$inst getName] out of its chain"
    }
    clock {
        lassign $arguments name port
        set inst [spare $name]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect [[$block findBTerm $port] getNet]
        puts "fault: $name clocked by $port"
    }
    default {
        puts "FAIL unknown fault $fault"
        exit 1
    }
}
write_db $::env(FAULT_OUT)
