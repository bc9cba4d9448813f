# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built. The constraints are therefore read again with
# ::clock_tree_built set, and timing is repaired after that, not by the stock step.
set ::clock_tree_built 1
source $::env(MOLDING_TPD_SDC)

# The placement stages modelled the SRAM lead as a latency on the SRAM clock
# pins (sram_clock_lead.tcl). The branch makes it now, so no such latency may
# survive into the constraints that later stages read.
set flow_dir [file dirname [info script]]
source [file join $flow_dir sram_clock.tcl]
unset_clock_latency [sram_clock_pins]
source [file join $flow_dir sram_clock_branch.tcl]

set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]
puts $report "before timing repair"
report_sram_clock_offsets $report

# setup and hold at slow and fast
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts $report "\nafter timing repair"
report_sram_clock_offsets $report
report_sram_clock_offsets
puts $report [format "\nslow setup WNS %.3f ns, TNS %.1f ns; fast hold WNS %.3f ns, TNS %.1f ns" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $report ""
close $report
report_clock_skew >> $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_latency >> $::env(REPORTS_DIR)/4_cts_clock.rpt
