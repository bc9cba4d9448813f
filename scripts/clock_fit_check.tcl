# usage: FIT_ODB=DATABASE FIT_SPEF_DIR=FOLDER [FIT_CLOCK_RC=TCL] openroad -exit -no_init scripts/clock_fit_check.tcl
# The clk registers' arrivals at slow and fast on a routed database, with the
# placement estimate of the platform's clock wire, with that of the fitted
# clock wire (FIT_CLOCK_RC, low_power/clock_rc.tcl by default), and on the
# sign-off's extraction of the same database (its parasitics folder), so that
# the fit can be judged on a layout other than the one it was made on.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set clock_rc [expr {[info exists ::env(FIT_CLOCK_RC)] ? $::env(FIT_CLOCK_RC) : "low_power/clock_rc.tcl"}]
foreach name {FIT_ODB FIT_SPEF_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL clock fit: $name is not set"
        exit 1
    }
}

# corners
define_corners slow fast
foreach {corner stdcell sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell.lib
    foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        read_liberty -corner $corner $srams/${macro}_$sram.lib
    }
}
read_db $::env(FIT_ODB)

# the sign-off's functional constraints
set ::clock_tree_built 1
source flow/molding_tpd.sdc
set_propagated_clock [all_clocks]
source flow/sram_clock.tcl

proc report_arrivals {label} {
    dict for {corner figures} [register_arrivals] {
        lassign $figures mean low high
        puts [format "clock fit: %-22s %-4s registers %.3f to %.3f ns, mean %.3f, spread %3.0f ps" \
            $label $corner $low $high $mean [expr {1000.0 * ($high - $low)}]]
    }
}

# placement estimates
source $platform/setRC.tcl
estimate_parasitics -placement
report_arrivals "placement, platform"
source $clock_rc
estimate_parasitics -placement
report_arrivals "placement, fitted"

# sign-off extraction
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    if {![file exists $::env(FIT_SPEF_DIR)/$file]} {
        puts "FAIL clock fit: no $::env(FIT_SPEF_DIR)/$file"
        exit 1
    }
    read_spef -corner $corner $::env(FIT_SPEF_DIR)/$file
}
report_arrivals "sign-off extraction"
