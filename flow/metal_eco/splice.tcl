source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_metal_eco.odb 6_0_routed.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the changed nets
set changed {}
set nets_file [open $::env(RESULTS_DIR)/6_0_metal_eco_nets.txt]
foreach line [split [read $nets_file] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "changed"} {
        lappend changed $name
    }
}
close $nets_file

# NETS statements of the changed nets in the scratch DEF
set scratch [open $::env(OBJECTS_DIR)/6_0_metal_eco_scratch.def]
set statements [dict create]
set inside 0
set statement ""
while {[gets $scratch line] >= 0} {
    if {!$inside} {
        set inside [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} break
    append statement " " $line
    if {[string index [string trimright $line] end] ne ";"} continue
    set tokens [regexp -all -inline {\S+} $statement]
    set statement ""
    if {[lsearch -exact $changed [lindex $tokens 1]] >= 0} {
        dict set statements [lindex $tokens 1] $tokens
    }
}
close $scratch

# Writes one net's DEF wiring into its wire, as the DEF reader does: each
# path on its layer, with the net's non-default rule unless TAPER says
# otherwise, its points, vias and patches.
proc splice_wire {net tokens encoder} {
    set start [lsearch -regexp $tokens {^(ROUTED|FIXED|COVER|NOSHIELD)$}]
    if {$start < 0} {
        return 0
    }
    set rule [$net getNonDefaultRule]
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set type [lindex $tokens $start]
    set index [expr {$start + 1}]
    set x 0
    set y 0
    set new_path 1
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        incr index
        if {$token in {+ ;}} break
        if {$new_path} {
            set layer [$::tech findLayer $token]
            if {$layer eq "NULL"} {
                utl::error FLW 830 "metal eco: net [$net getName] names no layer at $token"
            }
            set layer_rule NULL
            if {[lindex $tokens $index] eq "TAPER"} {
                incr index
            } elseif {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $layer]
            }
            if {$layer_rule ne "NULL"} {
                $encoder newPath $layer $type $layer_rule
            } else {
                $encoder newPath $layer $type
            }
            set new_path 0
            continue
        }
        switch -- $token {
            NEW {
                set new_path 1
            }
            ( {
                set end [lsearch -start $index $tokens )]
                set values [lrange $tokens $index [expr {$end - 1}]]
                set index [expr {$end + 1}]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
            }
            RECT {
                lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] left bottom right top
                $encoder addRect $left $bottom $right $top
                incr index 6
            }
            MASK - VIRTUAL - TAPERRULE - STYLE {
                utl::error FLW 831 "metal eco: net [$net getName] uses $token, which the splice does not read"
            }
            default {
                set via [$::tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$::block findVia $token]
                    if {$via eq "NULL"} {
                        utl::error FLW 832 "metal eco: via $token of net [$net getName] is not in the database"
                    }
                    $encoder addVia $via
                }
            }
        }
    }
    $encoder end
    return 1
}

# new wiring into the patched database
# One encoder serves every net: deleting one from Tcl corrupted the heap.
set encoder [odb::dbWireEncoder]
set spliced 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $statements $name]} {
        utl::error FLW 833 "metal eco: net $name is not in both the database and the scratch DEF"
    }
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 834 "metal eco: net $name kept a wire from before the change"
    }
    incr spliced [splice_wire $net [dict get $statements $name] $encoder]
}
utl::info FLW 835 "metal eco: wiring of $spliced of [llength $changed] changed nets spliced in"
if {![design_is_routed]} {
    utl::error FLW 836 "metal eco: unrouted nets remain"
}

# antennas, and the router's rule check over the whole die
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_eco_final_antennas.rpt]
if {$violations} {
    utl::error FLW 837 "metal eco: $violations nets break the antenna rules"
}
set drc_file $::env(REPORTS_DIR)/6_0_metal_eco_final_drc.rpt
drt::check_drc -output_file $drc_file
set report [open $drc_file]
set drc_count [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$drc_count} {
    utl::error FLW 838 "metal eco: $drc_count routing violations, see $drc_file"
}
utl::info FLW 839 "metal eco: no antenna or routing violation"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
