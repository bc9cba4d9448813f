# pins at the places of a given abstract
# The speed grade drops into the base's place in the chip, so every pin takes
# the position, size and layer that the base's abstract gives it (PINS_ABSTRACT)
# instead of the pin placer's choice.
set abstract [open $::env(PINS_ABSTRACT)]
set name ""
set placed 0
while {[gets $abstract line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set layer ""
        continue
    }
    if {$name eq ""} continue

    # the supply pins are the grid's own
    if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
        set name ""
        continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
        set name ""
    }
}
close $abstract
set pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr pins
    }
}
if {$placed != $pins} {
    utl::error FLW 941 "pins: $placed of $pins pins placed from $::env(PINS_ABSTRACT)"
}
utl::info FLW 942 "pins: $placed pins placed as in $::env(PINS_ABSTRACT)"
