# SRAM placement of the plan's floorplan. The SRAMs are found by master and by
# the end of their instance path; each pair faces its partner across a pin band.
# The kit's SRAMs have every signal pin on the bottom edge, so R0 faces the pins
# south and MX faces them north.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set site_width 0.48
set row_height 3.78
set halo $::env(SRAM_HALO)

source [file join [file dirname [info script]] srams.tcl]

proc snap {value pitch origin} {
    return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

array set sram [find_srams]
set channel_width [expr {[[$sram(ch0) getMaster] getWidth] / double($dbu)}]
set soft_width [expr {[[$sram(sv0) getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram(ch0) getMaster] getHeight] / double($dbu)}]

# The pin bands A (ch0, ch1) and B (ch2, ch3) hold the SRAMs' address, data and
# read registers: two halos and about 80 um of rows between facing pin edges.
set band [expr {2 * $halo + 80.0}]

# The corridor east of the west column carries the pass-through and the north
# pins. Its 160 um lie between the two columns' halos.
set corridor 160.0

# west column, ch0 at the north edge and ch3 at the south edge
set top [snap [expr {$core_uy - $sram_height}] $row_height $core_ly]
set bottom $core_ly
set west $core_lx
set place(ch0) [list $west $top R0]
set place(ch1) [list $west [snap [expr {$top - $band - $sram_height}] $row_height $core_ly] MX]
set place(ch3) [list $west $bottom MX]
set place(ch2) [list $west [snap [expr {$bottom + $sram_height + $band}] $row_height $core_ly] R0]
set demapper [expr {[lindex $place(ch1) 1] - [lindex $place(ch2) 1] - $sram_height}]
if {$demapper < 4 * $halo} {
    utl::error FLW 911 [format "macros: %.1f um between ch1 and ch2 leaves no room for the demapper" $demapper]
}

# soft-value sets along the north and south edges, S1 flush with the east
# edge so that no empty corner is left there; the width that the rows leave
# goes to the channel between the two sets
set soft_west [snap [expr {$west + $channel_width + 2 * $halo + $corridor}] $site_width 0.0]
set soft_east [snap [expr {$core_ux - $soft_width}] $site_width 0.0]
set spare [expr {$soft_east - $soft_west - $soft_width - 2 * $halo}]
if {$spare < 0} {
    utl::error FLW 912 [format "macros: the core is %.1f um too narrow for the SRAM rows" [expr {-$spare}]]
}
utl::info FLW 914 [format "macros: %.1f um between the soft-value sets beyond their halos" $spare]
set place(sv0) [list $soft_west $top R0]
set place(sv1) [list $soft_west $bottom MX]
set place(sv2) [list $soft_east $top R0]
set place(sv3) [list $soft_east $bottom MX]

foreach name {ch0 ch1 ch2 ch3 sv0 sv1 sv2 sv3} {
    lassign $place($name) x y orientation
    place_macro -macro_name [$sram($name) getName] -location [list $x $y] -orientation $orientation -exact
    $sram($name) setPlacementStatus LOCKED
    utl::info FLW 913 [format "macros: %s at (%.2f, %.2f) %s" [$sram($name) getName] $x $y $orientation]
}
