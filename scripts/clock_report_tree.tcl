# A quick clock tree on a placed database (CLOCK_ODB), written to CLOCK_TREE_ODB,
# so that the clock report can be exercised before the flow builds the tree.
# It has no SRAM clock branch and no timing repair.
read_db $::env(CLOCK_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_sdc $::env(CLOCK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# the kit's fanout limit of 8 holds on clock nets too
set_dont_use {sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100
estimate_parasitics -placement
detailed_placement
write_db $::env(CLOCK_TREE_ODB)
