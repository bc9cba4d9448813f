# corners of the views
# Each standard-cell corner names the SRAM view that stands in for it and the
# scale of its extracted capacitance. The SRAMs' fast view is characterized at
# -55 C. The RC corners are the sign-off's, about 12% above and below nominal.
set view_corners {
    slow_1p08V_125C {sram slow_1p08V_125C rc 1.12}
    typ_1p20V_25C {sram typ_1p20V_25C rc 1.0}
    fast_1p32V_m40C {sram fast_1p32V_m55C rc 0.88}
}
set view_srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

proc corner_libraries {corner} {
    set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
    set view [dict get $::view_corners $corner sram]
    foreach sram $::view_srams {
        lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$view.lib
    }
    return $files
}

proc corner_parasitics {corner} {
    return [file join $::env(VIEWS_PARASITICS) $corner.spef]
}
