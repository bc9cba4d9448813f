# Figures of one tree trial, read as the tree stage's post hook right after
# the tree is built and legalized, into TREE_TRIAL_FIGURES: each clock net
# over the kit's fanout limit, the clock buffers by master and the slow-corner
# spread of the clk registers' arrivals on each clock wire.
set block [ord::get_db_block]
set figures [open $::env(TREE_TRIAL_FIGURES) w]
set fanout_limit 8

# clock nets from the clock ports through buffers, inverters and clock gates
set queue {}
foreach port {clk apb_pclk} {
    lappend queue [[$block findBTerm $port] getNet]
}
set over 0
array set buffers {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    set driver [lmap port [$net getBTerms] { $port getName }]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver [$inst getName]
            continue
        }
        incr sinks
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|slgcp)} $master]} continue
        if {[string match sg13g2_buf* $master]} {
            incr buffers($master)
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
    if {$sinks > $fanout_limit} {
        incr over
        puts $figures "net [$net getName] $sinks $driver"
    }
}
puts $figures "over $over"
foreach master [lsort [array names buffers]] {
    puts $figures "buffers $master $buffers($master)"
}

# register arrivals at slow
# The tree stage estimates with the sign-off's clock wire (clock_rc.tcl, read
# before the tree); the platform's own clock wire is read after it.
source [file join [file dirname [info script]] .. flow sram_clock.tcl]
proc report_spread {figures wire} {
    lassign [dict get [register_arrivals] slow] mean low high
    puts $figures [format "spread %s %.3f %.3f %.3f" $wire $low $high [expr {$high - $low}]]
}
report_spread $figures clock_rc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_spread $figures platform
close $figures
