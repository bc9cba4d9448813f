# register tree trim on global routes
# The trim after the tree balances the registers on placement parasitics. The
# router then takes the long nets of the ungated tree about 0.2 ns later than
# the gated branches (483 ps of skew at slow in the base), so the speed grade
# trims once more here, with every clock net's global route in the estimate.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set ::trim_parasitics -global_routing
source [file join [file dirname [info script]] clock_trim.tcl]

global_route -start_incremental
estimate_parasitics -global_routing
set times [lsort -real [dict values [trim_arrivals]]]
set trim_target [lindex $times [expr {[llength $times] / 2}]]
utl::info FLW 973 [format "routed clock trim: registers %.3f to %.3f ns at slow, median %.3f ns" \
    [lindex $times 0] [lindex $times end] $trim_target]
set trimmed_before [llength [get_cells -quiet clock_trim*]]
trim_tree $trim_target
detailed_placement
global_route -end_incremental
foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_trim_net* [$net getName]]} {
        $net setSigType CLOCK
    }
}
estimate_parasitics -global_routing
set times [lsort -real [dict values [trim_arrivals]]]
utl::info FLW 974 [format "routed clock trim: registers %.3f to %.3f ns at slow with %d more trim buffers" \
    [lindex $times 0] [lindex $times end] [expr {[llength [get_cells -quiet clock_trim*]] - $trimmed_before}]]

# setup and hold again, on the moved arrivals
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 975 [format "routed clock trim: slow setup WNS %.3f ns, fast hold WNS %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
