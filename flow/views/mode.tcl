source [file join [file dirname [info script]] corners.tcl]
set mode $::env(VIEWS_MODE)
set constraints [dict get {func molding_tpd.sdc shift molding_tpd_shift.sdc} $mode]

# every corner at once
# The port budgets count from the register nearest the mean clock arrival at
# every corner loaded, so the written constraints serve all three.
define_corners {*}[dict keys $view_corners]
foreach corner [dict keys $view_corners] {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $::env(VIEWS_RESULTS)/6_final.odb
foreach corner [dict keys $view_corners] {
    read_spef -corner $corner [corner_parasitics $corner]
}

# the mode's constraints, resolved
# The written file holds plain commands, with each port budget's reference
# register named, and needs neither the flow nor the sign-off's helper.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. $constraints]
write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT)/molding_tpd_$mode.sdc
