source $::env(SCRIPTS_DIR)/load.tcl

# scratch session from the patched DEF
# Read from the .odb, the detailed router stopped at the held nets' stored
# guides on Metal5 (DRT-0155) and, with those cleared, at DRT-0300 when it
# wrote its result back, so this session reads the DEF with the kit's LEFs.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_metal_eco.def
set block [ord::get_db_block]

# the changed nets
set changed [dict create]
set nets_file [open $::env(RESULTS_DIR)/6_0_metal_eco_nets.txt]
foreach line [split [read $nets_file] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "changed"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 820 "metal eco: changed net $name is not in the patched DEF"
        }
        dict set changed [$net getId] $net
    }
}
close $nets_file

# Copies a net's wire into special wiring, shape by shape: each segment as
# the wire gives it, with its extensions, each via at its point, and each
# patch (RECT) from its offsets. The decoder's rectangle call takes output
# arguments that Tcl cannot pass, so patches are read from the wire's data.
# The detailed router extends a special wire of shape NONE by half its width
# at both ends, which made a held wire 0.1 um longer than drawn and a new
# wire beside it a false spacing violation, so the boxes are COREWIRE.
proc hold_wire {net decoder} {
    set wire [$net getWire]
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches $index
        }
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes 0
    set first 1
    $decoder begin $wire
    while {[set operation [$decoder next]] != 12} {
        switch $operation {
            0 {
                set first 1
            }
            4 - 5 {
                if {$first} {
                    set first 0
                } else {
                    set shape [$wire getShape [$decoder getJunctionId]]
                    odb::dbSBox_create $special [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
                    incr shapes
                }
            }
            6 - 7 {
                set via [expr {$operation == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                lassign [$decoder getPoint] x y
                odb::dbSBox_create $special $via $x $y NONE
                set first 0
                incr shapes
            }
            8 {
                set patches [lassign $patches index]
                lassign [$decoder getPoint] x y
                set offsets [lmap step {1 2 3 4} { $wire getData [expr {$index + $step - 1}] }]
                lassign $offsets left bottom right top
                odb::dbSBox_create $special [$decoder getLayer] \
                    [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] COREWIRE
                incr shapes
            }
            9 - 10 - 11 {}
            default {
                # junctions, shorts and virtual wires are not written by the router's DEF
                utl::error FLW 821 "metal eco: net [$net getName] has wire operation $operation"
            }
        }
    }
    odb::dbWire_destroy $wire
    return $shapes
}

# every other net held as special wiring
set decoder [odb::dbWireDecoder]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getId]]} continue
    if {[$net getWire] ne "NULL"} {
        incr shapes [hold_wire $net $decoder]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        utl::warn FLW 822 "metal eco: net [$net getName] was not routed at the start and stays so"
    }
    $net setSpecial
    incr held
}
utl::info FLW 823 "metal eco: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# Only the layers below Metal5 take new wiring (METAL_ECO_TOP_LAYER).
source $::env(FASTROUTE_TCL)
set top_layer Metal4
if {[info exists ::env(METAL_ECO_TOP_LAYER)]} {
    set top_layer $::env(METAL_ECO_TOP_LAYER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -verbose

# Antennas are met by layer jumpers in the global route, never diodes.
repair_antennas -jumper_only

# The supply vias are held like every other wire, so the flow's
# REPAIR_PDN_VIA_LAYER is left out here.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
lappend arguments -output_drc $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt -verbose 1
detailed_route {*}$arguments
set drc_count [drt::detailed_route_num_drvs]
write_def $::env(OBJECTS_DIR)/6_0_metal_eco_scratch.def
if {$drc_count} {
    utl::error FLW 825 "metal eco: $drc_count routing violations remain in the scratch route"
}

set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_eco_antennas.rpt]
if {$violations} {
    utl::error FLW 824 "metal eco: $violations nets break the antenna rules in the scratch route"
}
