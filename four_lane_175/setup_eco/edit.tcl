# The setup sizing and port path delay cells of targets.tcl, made on the
# routed database.
# Extraction and read parasitics stay out of this session, so that the detailed
# router reads the wires as the flow left them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/$::env(SETUP_ECO_SIZES)

# the swaps, tracked by incremental global routing
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set resized {}
foreach {name master} $sizes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1015 "setup: no cell $name in the routed database"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend resized $inst
}
utl::info FLW 1016 "setup: [llength $resized] cells resized"

# port path delay cells, each beside the register that it feeds
set inserted {}
set count 0
foreach {name master} $port_holds {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    incr count
    insert_buffer -buffer_cell $master -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name setup_port_hold_$count -net_name setup_port_hold_${count}_net

    # the new cell is the driver of the register's pin now
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend inserted [$iterm getInst]
        }
    }
}
utl::info FLW 1026 "setup: [llength $inserted] port path delay cells inserted"

# resized cells legalized around the others
# A stronger cell is wider and keeps its origin, so it may overlap its
# neighbour until the detailed placer moves it into free sites nearby.
set unlocked {}
set changed [concat $resized $inserted]
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
set locations [dict create]
foreach inst $resized {
    dict set locations $inst [$inst getLocation]
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $resized {
    if {[$inst getLocation] ne [dict get $locations $inst]} {
        incr moved
    }
}
utl::info FLW 1017 "setup: $moved resized cells moved by legalization"

# wires of the resized cells' nets routed again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
    }
}
set rerouted 0
foreach net [lsort -unique $nets] {
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::info FLW 1018 "setup: wires of $rerouted nets removed"
global_route -end_incremental

# detailed route with the flow's settings, then antenna repair
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend arguments -output_drc $::env(REPORTS_DIR)/6_0_setup_eco_drc.rpt -verbose 1
detailed_route {*}$arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
}
if {[check_antennas]} {
    utl::error FLW 1019 "setup: antenna violations remain"
}
if {![design_is_routed]} {
    utl::error FLW 1020 "setup: unrouted nets remain"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
