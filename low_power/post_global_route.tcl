# register arrivals on global routes, on the sign-off's clock RC
# The tree stage balanced the registers on the calibrated clock wire, and the
# stepping runs no routed trim. In a trial its first round added 88 buffers
# and the incremental router then stopped on congestion (GRT-0116).
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. flow clock_trim.tcl]
source [file join [file dirname [info script]] clock_rc_routed.tcl]
estimate_parasitics -global_routing
set times [lsort -real [dict values [trim_arrivals]]]
utl::info FLW 973 [format "routed clock: registers %.3f to %.3f ns at slow, median %.3f ns" \
    [lindex $times 0] [lindex $times end] [lindex $times [expr {[llength $times] / 2}]]]

# setup and hold again, on the platform's figures
source $::env(PLATFORM_DIR)/setRC.tcl
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 975 [format "routed repair: slow setup WNS %.3f ns, fast hold WNS %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
