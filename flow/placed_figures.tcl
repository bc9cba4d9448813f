# Outline, utilization and the pin-band registers' distance from their SRAM
# pins, of the placed block in the session, into 3_place_outline.rpt.
source [file join [file dirname [info script]] srams.tcl]

# outline and utilization
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        set used [expr {$used + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
}
set outline [open $::env(REPORTS_DIR)/3_place_outline.rpt w]
foreach channel [list stdout $outline] {
    puts $channel [format "placed outline: die %.2f x %.2f um (die_area_um2 %.0f), core %.2f x %.2f um, utilization %.1f%%" \
        [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}] \
        [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] [expr {100 * $used / ([$core dx] * double([$core dy]))}]]
}

# Distance of each pin-band register from its SRAM pins, from the register's
# centre: across the pin edge, plus along it where the register lies beyond
# the span of its pins. A register that drives several pins serves them all
# from inside their span. The halo alone accounts for 20 um.
puts $outline "\npin-band registers: SRAM, direction, count, mean and largest distance to the pin (um)"
array set sram [find_srams]
foreach name {ch0 ch1 ch2 ch3 sv0 sv1 sv2 sv3} {
    set distances {out {} in {}}
    foreach entry [pin_band_registers $sram($name)] {
        lassign $entry register direction pins
        set box [$register getBBox]
        set low {}
        set high {}
        foreach pin $pins {
            set pin_box [$pin getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set low [expr {$low eq "" ? $x : min($low, $x)}]
            set high [expr {$high eq "" ? $x : max($high, $x)}]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set across [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set along [expr {max(0, $low - $x, $x - $high)}]
        set distance [expr {($across + $along) / $dbu}]
        dict lappend distances $direction $distance
    }
    set line [format "%-4s" $name]
    dict for {direction values} $distances {
        if {[llength $values] == 0} {
            append line [format "  %-3s    0" $direction]
            continue
        }
        append line [format "  %-3s %4d %7.1f %7.1f" $direction [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    puts $outline $line
    puts "pin bands: $line"
}
close $outline
