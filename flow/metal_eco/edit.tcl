source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms "PIN [$bterm getName]"
    }
    return [lsort $terms]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# the start, nets by id and cells by name
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getId] [list [$net getName] [net_terms $net]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}

# edit commands
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 800 "metal eco: no net $name"
    }
    return $net
}

proc eco_pin {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 801 "metal eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 802 "metal eco: $inst_name has no pin $pin"
    }
    return $iterm
}

# Spares are dont_touch, which odb enforces on connection changes, so the
# flag is lifted from the cell and both nets for the change and set again.
proc untouched {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL"} {
            lappend held $object [$object isDoNotTouch]
            $object setDoNotTouch 0
        }
    }
    uplevel 1 $script
    foreach {object flag} $held {
        $object setDoNotTouch $flag
    }
}

proc eco_disconnect {inst_name pin} {
    set iterm [eco_pin $inst_name $pin]
    untouched [list [$iterm getInst] [$iterm getNet]] {
        $iterm disconnect
    }
}

proc eco_connect {inst_name pin net_name} {
    set iterm [eco_pin $inst_name $pin]
    set net [eco_net $net_name]
    untouched [list [$iterm getInst] [$iterm getNet] $net] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        utl::error FLW 803 "metal eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc eco_rename_net {old new} {
    if {[$::block findNet $new] ne "NULL"} {
        utl::error FLW 804 "metal eco: net $new exists already"
    }
    [eco_net $old] rename $new
}

source $::env(METAL_ECO_EDITS)

# no cell added, removed, moved or resized
set cell_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        utl::warn FLW 805 "metal eco: cell $name added"
        incr cell_changes
    } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
        utl::warn FLW 806 "metal eco: cell $name changed from [dict get $start_cells $name] to [cell_state $inst]"
        incr cell_changes
    }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
    utl::warn FLW 807 "metal eco: cell $name removed"
    incr cell_changes
}
if {$cell_changes} {
    utl::error FLW 808 "metal eco: the edits changed $cell_changes cells, a metal-only change may change none"
}

# changed, renamed and removed nets
set changed {}
set renamed {}
foreach net [$block getNets] {
    set id [$net getId]
    set terms [net_terms $net]
    if {[dict exists $start_nets $id]} {
        lassign [dict get $start_nets $id] start_name start_terms
        dict unset start_nets $id
        if {$start_name ne [$net getName]} {
            lappend renamed $start_name [$net getName]
        }
        if {$start_terms eq $terms} continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        utl::error FLW 809 "metal eco: supply net [$net getName] changed, the stage routes signals only"
    }
    lappend changed $net
}
set removed [lmap {id entry} $start_nets { lindex $entry 0 }]

# nets the edits left without any pin go
set kept {}
foreach net $changed {
    if {[llength [net_terms $net]]} {
        lappend kept $net
        continue
    }
    lappend removed [$net getName]
    odb::dbNet_destroy $net
}
set changed $kept

# one driver on every changed net that has a load
foreach net $changed {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$loads && $drivers != 1} {
        utl::error FLW 811 "metal eco: net [$net getName] has $loads loads and $drivers drivers"
    }
}

# The changed nets lose their wires: even a net that only lost a pin would
# keep a wire onto it, which would short the pin's new net.
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}

# The list's fields are tab-separated, since net names hold brackets and
# backslashes that a Tcl list would quote.
set nets_file [open $::env(RESULTS_DIR)/6_0_metal_eco_nets.txt w]
foreach net $changed {
    puts $nets_file [join [list changed [$net getName] [llength [net_terms $net]]] \t]
}
foreach {old new} $renamed {
    puts $nets_file [join [list renamed $old $new] \t]
}
foreach name $removed {
    puts $nets_file [join [list removed $name] \t]
}
close $nets_file
utl::info FLW 810 "metal eco: [llength $changed] nets changed, [expr {[llength $renamed] / 2}] renamed, [llength $removed] removed"

write_db $::env(RESULTS_DIR)/6_0_metal_eco.odb
write_def $::env(RESULTS_DIR)/6_0_metal_eco.def
