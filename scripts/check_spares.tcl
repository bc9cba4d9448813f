# Writes what the spare-cell check judges to SPARES_DUMP, one tab-separated
# record a line: the SRAMs, the spares of the checked database (SPARES_ODB)
# with their pins, clocks and scan chains, the tie cells' loads and every
# standard cell's centre, and the spares of the placed database that it is
# compared with (SPARES_PLACED). scripts/check_spares.py runs it and judges.

foreach odb [list $::env(SPARES_ODB) $::env(SPARES_PLACED)] {
    if {![file exists $odb]} {
        puts "FAIL no database $odb"
        exit 1
    }
}
set dump [open $::env(SPARES_DUMP) w]
proc record {args} {
    puts $::dump [join $args \t]
}

proc is_flop {inst} {
    return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}
proc is_tie {inst} {
    return [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]
}
proc is_spare {inst} {
    return [string match spare* [$inst getName]]
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend loads $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return "port [$term getName]"
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# the port that clocks a pin, back through buffers, inverters and clock gates
proc clock_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return -
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return -
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return -
        }
    }
    return -
}

# A load is on the scan path when it is a scan input, a scan_out port or a
# repeater whose loads are all on the scan path.
proc scan_load {term depth} {
    if {[string match *dbBTerm* $term]} {
        return [string match scan_out* [$term getName]]
    }
    set inst [$term getInst]
    if {[is_flop $inst]} {
        return [expr {[[$term getMTerm] getName] eq "SCD"}]
    }
    if {$depth > 8 || ![is_repeater $inst]} {
        return 0
    }
    set net [output_of $inst]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [loads_of $net]
    if {$loads eq ""} {
        return 0
    }
    foreach load $loads {
        if {![scan_load $load [expr {$depth + 1}]]} {
            return 0
        }
    }
    return 1
}

# the scan inputs and scan_out ports that a net reaches through repeaters
proc scan_loads {net depth} {
    set found {}
    foreach load [loads_of $net] {
        if {[string match *dbBTerm* $load]} {
            if {[string match scan_out* [$load getName]]} {
                lappend found $load
            }
            continue
        }
        set inst [$load getInst]
        if {[is_flop $inst]} {
            if {[[$load getMTerm] getName] eq "SCD"} {
                lappend found $load
            }
        } elseif {$depth < 8 && [is_repeater $inst]} {
            set out [output_of $inst]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc spares {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc spare_records {role block} {
    foreach inst [spares $block] {
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        record spare $role [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
            [$inst getPlacementStatus] [$inst isDoNotTouch] \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

# checked database
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
record dump $::env(SPARES_ODB) $::env(SPARES_PLACED)
record units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
record core [$core xMin] [$core yMin] [$core xMax] [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        record block [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
spare_records final $block

# spare pins
# An input is tied, driven or open; an output is open, on the scan path only,
# or has other loads, of which the first is named.
foreach inst [spares $block] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {[$iterm isOutputSignal]} {
            set other {}
            set scan 0
            if {$net ne "NULL"} {
                foreach load [loads_of $net] {
                    if {[scan_load $load 0]} {
                        incr scan
                    } else {
                        lappend other $load
                    }
                }
            }
            set first [expr {$other eq "" ? "-" : [term_name [lindex $other 0]]}]
            record output [$inst getName] $pin $net_name $scan [llength $other] $first
        } else {
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            if {$driver eq ""} {
                set state open
                set source -
            } elseif {[string match *dbITerm* $driver] && [is_tie [$driver getInst]]} {
                set state [string range [[[$driver getInst] getMaster] getName] 7 end]
                set source [[$driver getInst] getName]
            } else {
                set state driven
                set source [term_name $driver]
            }
            record input [$inst getName] $pin $net_name $state $source
        }
    }
}

# scan chains, walked from scan_in through scan inputs and repeaters
set flops 0
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        incr flops
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    set start [$block findBTerm scan_in\[$chain\]]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        record chain $chain 0 "no scan_in\[$chain\]"
        continue
    }
    set net [$start getNet]
    set length 0
    set state "open after 0 flops"
    set members {}
    while {$length <= $flops} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            set state "[llength $loads] scan loads after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set state "ends on [$load getName]"
            break
        }
        set flop [$load getInst]
        lappend members $flop
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set state "open after $length flops"
            break
        }
    }
    record chain $chain $length $state
    foreach flop $members {
        if {[is_spare $flop]} {
            set chain_of([$flop getName]) $chain
        }
    }
}
foreach inst [spares $block] {
    if {[is_flop $inst]} {
        set chain [expr {[info exists chain_of([$inst getName])] ? $chain_of([$inst getName]) : "-"}]
        record flop [$inst getName] [clock_of [$inst findITerm CLK]] $chain
    }
}

# tie cells and their loads
foreach inst [$block getInsts] {
    if {![is_tie $inst]} continue
    set net [output_of $inst]
    set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
    set outside 0
    foreach load $loads {
        if {[string match *dbBTerm* $load] || ![is_spare [$load getInst]]} {
            incr outside
        }
    }
    record tie [$inst getName] [[$inst getMaster] getName] [llength $loads] $outside
}

# standard cells: no SRAM, fill, antenna or other physical-only cell
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [is_spare $inst]} continue
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set connected 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
            set connected 1
            break
        }
    }
    if {!$connected} continue
    set box [$inst getBBox]
    record cell [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# placed database
set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(SPARES_PLACED)
spare_records placed [[$placed getChip] getBlock]
odb::dbDatabase_destroy $placed

record end
close $dump
