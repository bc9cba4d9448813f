# Cell and SRAM area over the core of a database (UTILIZATION_ODB) and of the
# placed database of its run (CHECK_PLACED_ODB, else 3_place.odb beside it).
# The outline was planned for 46% at the first placement. The tree, repair
# and fill raise the figure later, so it fails only below that start less
# the floorplan check's lower margin of 2 points, which would mean lost logic
# or a grown core. The floorplan check bounds the placed figure.

set planned 46.0
set low [expr {$planned - 2}]

set placed_odb [file join [file dirname $::env(UTILIZATION_ODB)] 3_place.odb]
if {[info exists ::env(CHECK_PLACED_ODB)]} {
    set placed_odb $::env(CHECK_PLACED_ODB)
}
foreach odb [list $::env(UTILIZATION_ODB) $placed_odb] {
    if {![file exists $odb]} {
        puts "FAIL no database $odb"
        exit 1
    }
}

# cell and SRAM area, fill left out
proc areas {block} {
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
        puts "FAIL [$block getName] has no core area"
        exit 1
    }
    return [list [expr {100 * ($cells + $srams) / $core_area}] $cells $srams $core_area]
}

read_db $::env(UTILIZATION_ODB)
lassign [areas [ord::get_db_block]] utilization cells srams core_area

set placed_database [odb::dbDatabase_create]
odb::read_db $placed_database $placed_odb
lassign [areas [[$placed_database getChip] getBlock]] placed_utilization
odb::dbDatabase_destroy $placed_database

puts [format "utilization %.1f%%: cells %.0f um2, SRAMs %.0f um2, core %.0f um2" \
    $utilization $cells $srams $core_area]
puts [format "utilization %.1f%% at the first placement (%s), %+.1f points since, planned start %.0f%%" \
    $placed_utilization $placed_odb [expr {$utilization - $placed_utilization}] $planned]
if {$utilization < $low} {
    puts [format "FAIL utilization %.1f%% is under %.0f%%" $utilization $low]
    exit 1
}
