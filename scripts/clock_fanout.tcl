# usage: FANOUT_ODB=DATABASE openroad -exit -no_init scripts/clock_fanout.tcl
# Counts the clock nets over the kit's fanout of eight as built and exits 1
# where any is.
if {![info exists ::env(FANOUT_ODB)] || ![file exists $::env(FANOUT_ODB)]} {
    puts "FAIL clock fanout: no database"
    exit 1
}
read_db $::env(FANOUT_ODB)

# loads of each clock net
set nets 0
set over 0
set most 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set most [expr {max($most, $loads)}]
    if {$loads > 8} {
        incr over
        puts "clock fanout: [$net getName] drives $loads loads"
    }
}
if {$nets == 0} {
    puts "FAIL clock fanout: no clock nets"
    exit 1
}
puts "clock fanout: $nets clock nets, $over over eight loads, at most $most"
exit [expr {$over > 0}]
