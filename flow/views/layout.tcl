source [file join [file dirname [info script]] corners.tcl]
read_db $::env(VIEWS_RESULTS)/6_final.odb

# abstract
# The TopMetal1 straps are the supply pins. Every layer that the block uses is
# obstructed whole, so the chip routes over it on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/molding_tpd.lef

# netlist without fill
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_WORK)/molding_tpd.v

# parasitics at each corner's RC
# One extraction with the flow's rules, whose capacitance is then scaled to
# each corner. Resistance stays nominal, as in the sign-off. adjust_rc scales
# the extracted values, not those of the previous call, so each corner's
# factor is given whole.
if {$::env(VIEWS_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    dict for {corner settings} $view_corners {
        set factor [dict get $settings rc]
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef [corner_parasitics $corner]
    }
}
