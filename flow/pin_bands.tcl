# Pin-band registers at their SRAM pins
# Each register that an SRAM output feeds, or that drives an SRAM input, is
# placed in the rows just outside the SRAM's halo on its pin edge, as near its
# pin as the rows allow, and fixed for global placement. Left to the placer,
# such a register sits anywhere between its pin and its other loads, since its
# two nets cost the same wire length there, and the SRAM read path has only
# about 1 ns left for that wire.

source [file join [file dirname [info script]] srams.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
array set sram [find_srams]

# The registers take at most this share of a band row, so that the delay cells
# of the SRAM input pins and the repair buffers find room beside them. They
# stay within sixteen rows of the halo.
set fill 0.7
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set depth [expr {16 * [$site getHeight]}]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array set cursor {}

foreach name {ch0 ch1 ch2 ch3 sv0 sv1 sv2 sv3} {
    set box [$sram($name) getBBox]

    # band rows and their distance from the pin edge
    set band {}
    if {[$sram($name) getOrient] eq "R0"} {
        set edge [expr {[$box yMin] - $halo}]
        foreach row $rows {
            lassign $row - - low - high
            if {$high <= $edge && $high > $edge - $depth} {
                lappend band [list {*}$row [expr {$edge - $high}]]
            }
        }
    } else {
        set edge [expr {[$box yMax] + $halo}]
        foreach row $rows {
            lassign $row - - low - high
            if {$low >= $edge && $low < $edge + $depth} {
                lappend band [list {*}$row [expr {$low - $edge}]]
            }
        }
    }

    # registers in the order of their pins along the edge; one that reaches
    # two SRAMs stays with the first
    set registers {}
    foreach entry [pin_band_registers $sram($name)] {
        lassign $entry register direction pins
        if {[info exists owner($register)]} continue
        set owner($register) $name
        set sum 0
        foreach pin $pins {
            set pin_box [$pin getBBox]
            incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
        lappend registers [list $register [expr {$sum / [llength $pins]}]]
    }
    set registers [lsort -integer -index 1 $registers]

    # Each register goes into the band row where it lands nearest its pin,
    # counting the row's distance from the edge; a row fills from the west.
    set used {}
    foreach entry $registers {
        lassign $entry register target
        set width [[$register getMaster] getWidth]
        set best {}
        foreach row $band {
            lassign $row db_row low_x - high_x - distance
            set start [expr {max($low_x, [info exists cursor($db_row)] ? $cursor($db_row) : $low_x)}]
            set x [expr {max($start, min($target - $width / 2, $high_x - $width))}]
            set x [expr {$low_x + $site_width * (($x - $low_x + $site_width - 1) / $site_width)}]
            if {$x + $width > $high_x} continue
            set cost [expr {abs($x + $width / 2 - $target) + $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $db_row $x]
            }
        }
        if {$best eq ""} {
            utl::error FLW 970 "pin bands: no room for [$register getName] beside $name"
        }
        lassign $best cost db_row x
        $register setPlacementStatus PLACED
        $register setOrient [$db_row getOrient]
        $register setLocation $x [[$db_row getBBox] yMin]
        $register setPlacementStatus FIRM
        set gap [expr {round($width / $fill) - $width}]
        set cursor($db_row) [expr {$x + $width + $gap}]
        dict set used $db_row 1
    }
    utl::info FLW 971 "pin bands: [llength $registers] registers in [dict size $used] rows beside $name"
}
