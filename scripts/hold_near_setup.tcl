# Hold cells on paths within a margin of setup at slow (HOLD_NEAR_MARGIN, 0.5
# ns by default), timed in func on the sign-off's constraints and slow
# extraction: HOLD_ODB, HOLD_SDC, HOLD_SPEF. A hold cell counts as near when
# the worst setup slack through its output is under the margin.
foreach name {HOLD_ODB HOLD_SDC HOLD_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "hold near setup: $name is not set or names no file"
    }
}
set margin 0.5
if {[info exists ::env(HOLD_NEAR_MARGIN)]} {
    set margin $::env(HOLD_NEAR_MARGIN)
}

# slow corner only
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(HOLD_ODB)
# The sign-off writes its constraints with loads in fF, while the cell
# library's unit is pF.
set_cmd_units -capacitance fF
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

# hold cells by the name each stage gives them
set counts [dict create]
set near [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match setup_port_hold* $name]} {
        set stage setup
    } elseif {[string match eco_hold* $name]} {
        set stage eco
    } elseif {[string match hold* $name]} {
        set stage flow
    } else {
        continue
    }
    dict incr counts $stage
    set slack [get_property [get_pins $name/X] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
        dict incr near $stage
    }
}
set all 0
set all_near 0
dict for {stage count} $counts {
    set within [expr {[dict exists $near $stage] ? [dict get $near $stage] : 0}]
    puts [format "hold near setup: %-6s %5d hold cells, %5d within %.2f ns of setup at slow" $stage $count $within $margin]
    incr all $count
    incr all_near $within
}
puts [format "hold near setup: all    %5d hold cells, %5d within %.2f ns of setup at slow" $all $all_near $margin]
