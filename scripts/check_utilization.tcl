# Cell and SRAM area over the core of a database (UTILIZATION_ODB), against the
# 46% that the outline was sized for at the first placement. The tree, repair
# and fill raise it later; the figure fails only below that start less the
# floorplan check's lower margin of 2 points, which would mean lost logic or a
# grown core.

set start 46.0
set low [expr {$start - 2}]

if {![file exists $::env(UTILIZATION_ODB)]} {
    puts "FAIL no database $::env(UTILIZATION_ODB)"
    exit 1
}
read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set cells 0.0
set srams 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set srams [expr {$srams + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    puts "FAIL the database has no core area"
    exit 1
}
set utilization [expr {100 * ($cells + $srams) / $core_area}]

puts [format "utilization %.1f%%: cells %.0f um2, SRAMs %.0f um2, core %.0f um2; %.1f%% at the first placement, %+.1f points" \
    $utilization $cells $srams $core_area $start [expr {$utilization - $start}]]
if {$utilization < $low} {
    puts [format "FAIL utilization %.1f%% is under %.0f%%" $utilization $low]
    exit 1
}
