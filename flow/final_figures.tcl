# Final figures with the extracted parasitics, read for each corner: a single
# read leaves the fast corner's hold a few ps off sign-off's.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] figures.tcl]

# router markers and antennas
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
    set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}

set report [open $::env(REPORTS_DIR)/6_final_figures.rpt w]
foreach channel [list stdout $report] {
    puts $channel "final: router DRC markers $markers, antenna violations [check_antennas]"
    stage_figures $channel
}
close $report
