# Launch-to-capture clock skew of the worst setup paths at slow (SKEW_PATHS,
# 100 by default, one a endpoint), timed in func on the sign-off's constraints
# and slow extraction: SKEW_ODB, SKEW_SDC, SKEW_SPEF. Skew is the capture
# register's clock arrival less the launch register's, so a positive skew
# gives setup time; paths from or to a port are left out.
foreach name {SKEW_ODB SKEW_SDC SKEW_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "setup skew: $name is not set or names no file"
    }
}
set count 100
if {[info exists ::env(SKEW_PATHS)]} {
    set count $::env(SKEW_PATHS)
}

# slow corner only
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(SKEW_ODB)
# The sign-off writes its constraints with loads in fF, while the cell
# library's unit is pF.
set_cmd_units -capacitance fF
read_sdc $::env(SKEW_SDC)
read_spef $::env(SKEW_SPEF)

# clock arrivals at the two registers' clock pins
proc clock_arrival {pin} {
    set cell [get_cells -of_objects [get_pins $pin]]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    return [get_property [lindex $clock_pin 0] arrival_max_rise]
}
# The worst paths of every group are read, and the worst register paths
# within one clock kept, since the crossings' bounds ignore clock latency.
set ends {}
foreach path [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} continue
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} continue
    lappend ends [list [get_full_name $start] [get_full_name $end] [get_property $path slack]]
}
set ends [lrange [lsort -real -index 2 $ends] 0 [expr {$count - 1}]]
# An SRAM read launches at the macro's clock pin, which leads the
# registers on purpose, so reads are summed apart from flip-flop paths.
set skews [dict create flops {} reads {}]
foreach entry $ends {
    lassign $entry start end slack
    set skew [expr {[clock_arrival $end] - [clock_arrival $start]}]
    set kind flops
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects [get_pins $start]] ref_name]]} {
        set kind reads
    }
    dict lappend skews $kind $skew
    puts [format "setup skew: %+.4f ns slack, %+.4f ns skew, %s, %s to %s" $slack $skew $kind $start $end]
}
if {![llength $ends]} {
    error "setup skew: no register path among the $count worst"
}
foreach kind {flops reads} {
    set values [dict get $skews $kind]
    if {![llength $values]} {
        puts "setup skew: no $kind path among the $count worst"
        continue
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach skew $values { set sum [expr {$sum + $skew}] }
    puts [format "setup skew: %s, %d of the %d worst paths within one clock, skew %+.4f to %+.4f ns, mean %+.4f ns, median %+.4f ns" \
        $kind [llength $values] $count [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}] \
        [lindex $sorted [expr {[llength $sorted] / 2}]]]
}
