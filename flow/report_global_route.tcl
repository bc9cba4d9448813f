# Judges the global route before detailed routing: the figures at the signed-off
# corners with global-route parasitics, the router's overflow and the antenna
# check. Detailed routing takes hours and does not mend timing, so a slow
# corner further than ROUTE_WNS_LIMIT from closure stops the stage here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] figures.tcl]
estimate_parasitics -global_routing

# overflow of the last congestion report in the router's log
set overflow unknown
set log [open $::env(LOG_DIR)/5_1_grt.log]
foreach line [split [read $log] \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
        set overflow $total
    }
}
close $log

set report [open $::env(REPORTS_DIR)/5_1_grt_judge.rpt w]
foreach channel [list stdout $report] {
    puts $channel "global route: overflow $overflow, antenna violations [check_antennas]"
    stage_figures $channel
}
close $report

set wns [worst_slack -max -corner slow]
if {$overflow ne "0"} {
    utl::error FLW 960 "global route: overflow $overflow"
}
if {$wns < $::env(ROUTE_WNS_LIMIT)} {
    utl::error FLW 961 [format "global route: slow setup WNS %.3f ns is beyond the limit of %s ns for detailed routing" $wns $::env(ROUTE_WNS_LIMIT)]
}
