# The derivative keeps the base's pins on the same edges, layers and order
# (PINS_ABSTRACT), spread over its taller die by the base's rules: the west
# slot pins over the span between ch2 and ch1, the east dec_ pins over the span
# between sv3 and sv2, and the north and south pins at the corridor, which
# keeps its place. Each span starts at the same height above the core's lower
# edge in both outlines and grows by the difference in die height, so a pin's
# height above the span's start grows in proportion.

source [file join [file dirname [info script]] .. flow srams.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo $::env(SRAM_HALO)
array set sram [find_srams]

proc edge {inst side} {
    set box [$inst getBBox]
    return [expr {[$box $side] / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# spans of this outline
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set slot_low [expr {[edge $sram(ch2) yMax] + $halo}]
set slot_high [expr {[edge $sram(ch1) yMin] - $halo}]
set dec_low [expr {[edge $sram(sv3) yMax] + $halo}]
set dec_high [expr {[edge $sram(sv2) yMin] - $halo}]

# reference pins
set abstract [open $::env(PINS_ABSTRACT)]
set name ""
set pins {}
while {[gets $abstract line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> reference_width reference_height]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set layer ""
        continue
    }
    if {$name eq ""} continue
    if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
        set name ""
        continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend pins [list $name $layer $x0 $y0 $x1 $y1]
        set name ""
    }
}
close $abstract
if {![info exists reference_height]} {
    utl::error FLW 943 "pins: no SIZE in $::env(PINS_ABSTRACT)"
}

# growth of the west and east spans
set growth [expr {$die_height - $reference_height}]
if {$growth < 0} {
    utl::error FLW 944 [format "pins: the die is %.2f um lower than the reference's" [expr {-$growth}]]
}
proc spread {y low high growth} {
    set length [expr {$high - $growth - $low}]
    set spread [expr {$low + ($y - $low) * ($length + $growth) / $length}]
    return [expr {0.42 * round($spread / 0.42)}]
}

# pins by edge
set placed 0
foreach pin $pins {
    lassign $pin name layer x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x0 <= 0.0} {
        set y [spread $y $slot_low $slot_high $growth]
    } elseif {$x1 >= $reference_width} {
        set x [expr {$die_width - ($reference_width - $x)}]
        set y [spread $y $dec_low $dec_high $growth]
    } elseif {$y1 >= $reference_height} {
        set y [expr {$die_height - ($reference_height - $y)}]
    } elseif {$y0 > 0.0} {
        utl::error FLW 945 "pins: $name lies on no edge of $::env(PINS_ABSTRACT)"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}

set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr count
    }
}
if {$placed != $count} {
    utl::error FLW 941 "pins: $placed of $count pins placed from $::env(PINS_ABSTRACT)"
}
utl::info FLW 946 [format "pins: %d pins spread as in %s, west and east spans %.2f um longer" \
    $placed $::env(PINS_ABSTRACT) $growth]
