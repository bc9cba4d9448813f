# Sizes the core from the first synthesis: a rectangle FLOORPLAN_ASPECT times
# as wide as tall whose area puts the standard cells and the SRAMs at
# FLOORPLAN_UTILIZATION percent of it at the first placement.

# synthesis report
set report [open $::env(REPORTS_DIR)/synth_stat.txt]
set stat [read $report]
close $report
if {![regexp {Chip area for module '\\molding_tpd': ([0-9.]+)} $stat -> synth_area]} {
    utl::error FLW 901 "floorplan: no chip area in synth_stat.txt"
}
set counts {}
foreach {line count cell} [regexp -all -inline -line {^\s+([0-9]+)\s+\S+\s+(sg13g2_\w+|RM_\w+)\s*$} $stat] {
    dict set counts $cell $count
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The floorplan step removes ABC's buffers, and scan replacement swaps each
# flop for its scan twin, so the first placement differs from the report by these.
set buffer_area 0.0
set scan_growth 0.0
dict for {cell count} $counts {
    if {[string match sg13g2_buf_* $cell]} {
        set buffer_area [expr {$buffer_area + $count * [master_area $cell]}]
    }
    if {[regexp {^sg13g2_dfrbpq_([12])$} $cell -> drive]} {
        set grown [expr {[master_area sg13g2_sdfrbpq_$drive] - [master_area $cell]}]
        set scan_growth [expr {$scan_growth + $count * $grown}]
    }
}

# The floorplan step also gives every tie load a tie cell of its own, and a
# flop without a reset holds its RESET_B high with one.
set tie_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            set tie_growth [expr {$tie_growth + ($loads - 1) * [master_area $master]}]
        }
    }
}
set placed_area [expr {$synth_area - $buffer_area + $scan_growth + $tie_growth}]

# core outline on the site grid
set site_width 0.48
set row_height 3.78
set core_area [expr {$placed_area / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]

# The speed grade keeps the base's outline, whatever its netlist's area
# (FLOORPLAN_CORE_SIZE, width and height in um).
if {[info exists ::env(FLOORPLAN_CORE_SIZE)]} {
    lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
}

# The margin leaves room for pin access outside the rows; it is a whole number
# of sites and rows so that the rows stay on the track grid.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::info FLW 902 [format "floorplan: synthesis %.0f um2, less buffers %.0f, plus scan %.0f and ties %.0f, placed %.0f um2" \
    $synth_area $buffer_area $scan_growth $tie_growth $placed_area]
utl::info FLW 903 [format "floorplan: core %.2f x %.2f um at %s%%, die %.2f x %.2f um" \
    $core_width $core_height $::env(FLOORPLAN_UTILIZATION) $die_width $die_height]
