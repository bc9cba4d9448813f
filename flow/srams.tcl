# The one instance of an SRAM master whose path holds the given label, such as
# ch0 in u_chan_buffer.ch0.macro.
proc find_sram {master_name label} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp "(^|\[./\])$label\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "[llength $found] instances of $master_name named $label"
    }
    return [lindex $found 0]
}

proc find_srams {} {
    foreach name {ch0 ch1 ch2 ch3} {
        dict set srams $name [find_sram RM_IHPSG13_1P_256x32_c2_bm_bist $name]
    }
    foreach name {sv0 sv1 sv2 sv3} {
        dict set srams $name [find_sram RM_IHPSG13_1P_256x48_c2_bm_bist $name]
    }
    return $srams
}
