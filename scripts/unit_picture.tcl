# the dump scripts/unit_picture.py draws from, for UNIT_ODB into UNIT_TSV

if {![info exists ::env(UNIT_ODB)] || ![info exists ::env(UNIT_TSV)]} {
    puts "FAIL unit picture: set UNIT_ODB and UNIT_TSV"
    exit 1
}
if {![file exists $::env(UNIT_ODB)]} {
    puts "FAIL unit picture: no database $::env(UNIT_ODB)"
    exit 1
}
read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]
set dump [open $::env(UNIT_TSV) w]
proc record {args} {
    puts $::dump [join $args \t]
}
proc um {value} {
    return [format %.3f [expr {$value / $::dbu}]]
}
proc box {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# outline and layers
record database $::env(UNIT_ODB)
record die {*}[box [$block getDieArea]]
record core {*}[box [$block getCoreArea]]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        record layer [$layer getName] [$layer getDirection] [um [$layer getPitch]]
    }
}

# units by name
# Yosys keeps the hierarchy in register and named-wire names only, so about
# half of the cells (_12345_) take the unit of the net they drive or, failing
# that, of the logic around them (see the inference below). A register on a
# unit's output takes the name of the net it drives: at the top level, which
# holds no logic of its own, or at a lane's input, where the transpose's lane
# registers become lane[0].u_lane.in_channel and the like. Those registers
# take the unit of the logic feeding their data pin.
set unit_pattern {^(lane\[[0-9]+\]|u_[a-z0-9_]+)\.}
proc unit_of_name {name} {
    if {[regexp {^lane\[[0-9]+\]\.u_lane\.in_} $name]} {
        return port
    }
    if {[regexp $::unit_pattern $name -> unit]} {
        return $unit
    }
    if {[string match spare* $name]} {
        return spares
    }
    if {[regexp {^(clkbuf|clkload|clkinv|clock_|delaybuf|sram_clock|cts)} $name]} {
        return clock
    }
    if {[regexp {^(place|fanout|input|output|hold|load_slew|wire|max_cap|max_length|rebuffer|split)[0-9]+$} $name]
        || [regexp {^(port_buffer_|ANTENNA_|eco_hold|gate_clone)} $name]} {
        return repair
    }
    if {[regexp {^_[0-9]+_$} $name]} {
        return ""
    }
    if {[string first {$} $name] >= 0} {
        return port
    }
    return other
}
proc unit_of_net {name} {
    if {[regexp $::unit_pattern $name -> unit]} {
        return $unit
    }
    return ""
}

# cells
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        record sram [$inst getName] [$master getName] {*}[box [$inst getBBox]]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set index($inst) $count
    set cell_name($count) $name
    set cell_master($count) [$master getName]
    set cell_box($count) [box [$inst getBBox]]
    set unit [unit_of_name $name]
    set how name
    if {$unit eq "port"} {
        set unit ""
        set how none
        set fanin_only($count) 1
    } elseif {$unit eq ""} {
        set how none
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set unit [unit_of_net [string map {\\ ""} [$net getName]]]
                if {$unit ne ""} {
                    set how net
                    break
                }
            }
        }
    }
    set cell_unit($count) $unit
    set cell_how($count) $how
    # spares and the clock tree are left out of the vote
    if {$unit in {spares clock repair other}} {
        set logic($count) ""
    } else {
        set logic($count) $unit
    }
    set loads($count) {}
    set drivers($count) {}
    incr count
}

# nets: pin boxes, and drivers and loads for the inference
set skipped 0
set net_records {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    set ys {}
    set driver ""
    set source port
    set sinks {}
    foreach iterm [$net getITerms] {
        set rect [$iterm getBBox]
        lappend xs [expr {([$rect xMin] + [$rect xMax]) / 2}]
        lappend ys [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set inst [$iterm getInst]
        if {![info exists index($inst)]} {
            if {[$iterm isOutputSignal]} {
                set source sram
            }
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver $index($inst)
            set source $driver
        } else {
            lappend sinks [list $index($inst) [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        set rect [$bterm getBBox]
        lappend xs [expr {([$rect xMin] + [$rect xMax]) / 2}]
        lappend ys [expr {([$rect yMin] + [$rect yMax]) / 2}]
    }
    set pins [llength $xs]
    if {$pins > 1} {
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        lappend net_records [list [string map {\\ ""} [$net getName]] [$net getSigType] $pins \
            [um [lindex $xs 0]] [um [lindex $ys 0]] [um [lindex $xs end]] [um [lindex $ys end]] $source]
    }
    # clock and very wide nets join unrelated logic
    if {$driver eq "" || [$net getSigType] eq "CLOCK" || $pins > 1000} {
        incr skipped
        continue
    }
    # clock, reset and scan pins join unrelated logic, but a tie cell goes
    # with the flops it ties
    set tie [regexp {^sg13g2_tie} $cell_master($driver)]
    foreach sink $sinks {
        lassign $sink cell pin
        if {!$tie && $pin in {CLK RESET_B SET_B SCD SCE}} {
            continue
        }
        lappend loads($driver) $cell
        lappend drivers($cell) $driver
    }
}

# inference
# A cell without a unit takes the commonest unit among the cells it drives,
# and where none of those has one yet, among the cells that drive it; a
# register named after a port takes only the latter. The rounds repeat until
# nothing changes; what is left stays other.
proc vote {neighbours} {
    set tally [dict create]
    foreach neighbour $neighbours {
        if {$::logic($neighbour) ne ""} {
            dict incr tally $::logic($neighbour)
        }
    }
    set best ""
    set most 0
    foreach unit [lsort [dict keys $tally]] {
        if {[dict get $tally $unit] > $most} {
            set best $unit
            set most [dict get $tally $unit]
        }
    }
    return $best
}
set open {}
for {set i 0} {$i < $count} {incr i} {
    if {$logic($i) eq "" && $cell_unit($i) ni {spares clock}} {
        lappend open $i
    }
}
set rounds 0
while {[llength $open]} {
    incr rounds
    set changed 0
    # a register named after a port and fed from a port goes by its loads
    foreach direction {loads drivers loads} how {fanout fanin fanout} strict {1 0 0} {
        set left {}
        foreach i $open {
            if {$strict && [info exists fanin_only($i)]} {
                lappend left $i
                continue
            }
            set unit [vote [set ${direction}($i)]]
            if {$unit eq ""} {
                lappend left $i
                continue
            }
            set logic($i) $unit
            if {$cell_unit($i) eq ""} {
                set cell_unit($i) $unit
                set cell_how($i) $how
            }
            incr changed
        }
        set open $left
        if {$changed} {
            break
        }
    }
    if {!$changed} {
        break
    }
}
set others 0
for {set i 0} {$i < $count} {incr i} {
    if {$cell_unit($i) eq ""} {
        set cell_unit($i) other
        incr others
    }
    record cell $cell_name($i) $cell_master($i) $cell_unit($i) $cell_how($i) {*}$cell_box($i)
}

# nets with the unit of their driver
# A repair buffer's net counts for the unit the buffer was inferred to serve.
foreach net $net_records {
    set source [lindex $net end]
    if {[string is integer -strict $source]} {
        if {$cell_unit($source) eq "repair" && $logic($source) ne ""} {
            set source $logic($source)
        } else {
            set source $cell_unit($source)
        }
    }
    record net {*}[lrange $net 0 end-1] $source
}
puts "unit picture: $count cells, $others left as other after $rounds rounds,\
    $skipped nets left out of the inference"

# router gcells
# Present only where the global router has run. Its capacity is the raw
# track count of the gcell, and its usage the routed wires plus what the
# router took off for blockages and layer adjustments.
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    lappend grid_x [[$block getDieArea] xMax]
    lappend grid_y [[$block getDieArea] yMax]
    set gcells 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
            for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
                set capacity [expr {int([$grid getCapacity $layer $x $y])}]
                set usage [expr {int([$grid getUsage $layer $x $y])}]
                if {$capacity == 0 && $usage == 0} {
                    continue
                }
                record gcell [$layer getName] $x $y [um [lindex $grid_x $x]] [um [lindex $grid_y $y]] \
                    [um [lindex $grid_x [expr {$x + 1}]]] [um [lindex $grid_y [expr {$y + 1}]]] $capacity $usage
                incr gcells
            }
        }
    }
    puts "unit picture: $gcells router gcells"
}
record end
close $dump
