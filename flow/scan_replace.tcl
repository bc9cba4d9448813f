# scan flops
# Every flop becomes sg13g2_sdfrbpq before the power grid is built, because
# scan_replace crashes on this kit once the grid exists. The chains are
# stitched by location after global placement (scan_stitch.tcl).
set_dont_use $::env(DONT_USE_CELLS)
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && ![regexp {^sg13g2_sdfrbpq_} $master]} {
        incr other
    }
}
if {$other > 0} {
    utl::error FLW 920 "scan: $other flops are not sg13g2_sdfrbpq"
}
