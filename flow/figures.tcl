# Figures of a stage for the run records: timing at the signed-off corners,
# the SRAM clock offset, cell area and utilization.
source [file join [file dirname [info script]] sram_clock.tcl]

proc stage_figures {channel} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    puts $channel [format "slow setup WNS %.3f ns, TNS %.1f ns, %d failing endpoints" \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
    puts $channel [format "fast hold WNS %.3f ns, TNS %.3f ns; slow hold WNS %.3f ns; fast setup WNS %.3f ns" \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
        [worst_slack -min -corner slow] [worst_slack -max -corner fast]]
    puts $channel [format "cells %d, cell area %.0f um2, SRAMs %.0f um2, core %.0f um2, utilization %.1f%%" \
        $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    report_sram_clock_offsets $channel
}
