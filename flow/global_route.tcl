# crowding Metal2 slows detailed routing most, so it gives up the most capacity
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Sign-off extracts at max RC, 12% over nominal, and routed nets come out longer
# than their estimates: pin-band flops driving two SRAM data pins reached 0.78 ns
# of slew (limit 0.60) and the pass-through's die-crossing nets 398 fF (limit
# 300). The repair at global routing therefore works to 70% of the limits.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30

# SRAM pin nets
# The SRAM pins sit off the routing grid, and the router's detours to them made
# their nets about 1.8 times the capacitance that global routing estimates. In
# route-02 a data input shared by both halves of a word reached 0.79 ns of slew
# (limit 0.60) and a data output 80 fF (limit 64). These nets are therefore
# repaired to 25 fF of estimated load, on the SRAM outputs and on the drivers
# of the SRAM inputs. The limits stay in this session and its written SDC.
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set_max_capacitance 0.025 [get_pins -of_objects $srams -filter "direction == output"]
set drivers {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers $driver
        }
    }
}
set_max_capacitance 0.025 $drivers
utl::info FLW 961 "SRAM pin nets: [llength $drivers] drivers limited to 25 fF"
