# One corner a session: PORT_ODB, PORT_CORNER (slow or fast), PORT_SDC and
# PORT_SPEF. Prints the worst path through each signal port, setup at slow
# and hold at fast, as "port SIDE NAME SLACK", and exits 1 where a port of the
# interface has no timed path, or where CORE_PERIOD is set and PORT_SDC states
# clk at another period.

set corner $::env(PORT_CORNER)
set cells {slow slow_1p08V_125C fast fast_1p32V_m40C}
set srams {slow slow_1p08V_125C fast fast_1p32V_m55C}
set sides {slow max fast min}
if {![dict exists $sides $corner]} {
    puts "FAIL port timing: no corner $corner"
    exit 1
}
set side [dict get $sides $corner]

# libraries of the corner
read_db $::env(PORT_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cells $corner].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $srams $corner].lib
}
# The sign-off writes its constraints with loads in fF, while the cell
# library's unit is pF.
set_cmd_units -capacitance fF
read_sdc $::env(PORT_SDC)

# the revision's period
# The sign-off resolves the functional constraints with its configuration's
# vars, so a run of a configuration at another period would pass unseen.
if {[info exists ::env(CORE_PERIOD)]} {
    set period [format %.4f [get_property [get_clocks clk] period]]
    if {abs($period - $::env(CORE_PERIOD)) > 1e-4} {
        puts "FAIL port timing: $::env(PORT_SDC) states clk at $period ns, not $::env(CORE_PERIOD) ns"
        exit 1
    }
    puts "port timing: clk at $period ns"
}
read_spef $::env(PORT_SPEF)

# worst path through each port
# The clocks, the resets and the test mode select are not data ports of the
# interface's budgets.
set missing 0
foreach object [get_ports *] {
    set port [get_full_name $object]
    if {![regexp {^(scan_in|scan_out|pt_in|pt_out|slot_|dec_|apb_)} $port] || $port in {apb_pclk apb_presetn}} continue
    if {[get_property $object direction] eq "input"} {
        set paths [find_timing_paths -from $object -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $object -path_delay $side -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        puts "FAIL port timing: no $side path through $port"
        incr missing
        continue
    }
    puts [format "port\t%s\t%s\t%.4f" $side $port [get_property [lindex $paths 0] slack]]
}
exit [expr {$missing > 0}]
