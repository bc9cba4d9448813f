source [file join [file dirname [info script]] corners.tcl]
set corner $::env(VIEWS_CORNER)

# one corner alone
# With several corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output, which hides hold misses at the top.
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $::env(VIEWS_RESULTS)/6_final.odb
read_spef [corner_parasitics $corner]

# functional constraints on the built tree
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] molding_tpd_views.sdc]
set_propagated_clock [all_clocks]

# timing model
# A source latency would be counted into every arc, so it is zeroed.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name molding_tpd_$corner -cell_name molding_tpd \
    $::env(VIEWS_OUT)/molding_tpd_$corner.lib
