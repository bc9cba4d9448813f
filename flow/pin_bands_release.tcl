# The pin-band registers are fixed for global placement only (pin_bands.tcl).
# From here on repair may resize them and legalization may move them, like any
# other cell.
source [file join [file dirname [info script]] scan_stitch.tcl]

set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 972 "pin bands: $released registers released after global placement"
