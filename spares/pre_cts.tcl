# SRAM clock pins off the tree, as in the base
source [file join [file dirname [info script]] .. flow sram_clock_detach.tcl]

# The spares keep the places that detailed placement gave them through every
# later stage, so that a fix after tape-out finds them where the masks have them.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare[0-9]+_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
utl::info FLW 984 "spares: $fixed cells fixed before the tree"
