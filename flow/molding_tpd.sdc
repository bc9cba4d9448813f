# clocks
# The 175 MHz speed grade sets CORE_PERIOD to 5.70 ns; everything that follows
# the core period below is written in terms of it.
set core_period 7.30
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# functional mode
# test_mode and scan_en are held low. The flow leaves them free (FLOW_FREE_TEST_PORTS),
# so that repair also sees the scan shift paths; paths from the two ports themselves
# are constant in both sign-off modes, so the flow does not time them.
if {![info exists ::env(FLOW_FREE_TEST_PORTS)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -from [get_ports {test_mode scan_en}]
}

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# slot samples, west
set slot_inputs [get_ports {slot_valid slot_sof slot_data[*]}]
set_input_delay {*}$core -max 3.3 $slot_inputs
set_input_delay {*}$core -min 0.0 $slot_inputs
set_output_delay {*}$core -max 3.3 [get_ports slot_ready]
set_output_delay {*}$core -min 0.0 [get_ports slot_ready]

# decoded data, east
set dec_outputs [get_ports {dec_valid dec_sof dec_eof dec_rows dec_data[*]}]
set_input_delay {*}$core -max 2.9 [get_ports dec_ready]
set_input_delay {*}$core -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core -max 2.9 $dec_outputs
set_output_delay {*}$core -min 0.0 $dec_outputs

# pass-through, south to north
set_input_delay {*}$core -max 3.65 [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 3.65 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pt_out[*]}]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan ports; chain 7 runs on apb_pclk, the other seven on clk
# The scan ports carry no functional traffic, so in func the clk chains get
# half the core period. Chain 7 keeps 3.65 ns, which the speed grade raises to
# half of apb_pclk's period (SCAN_APB_BUDGET).
set core_scan_budget [expr {$core_period / 2}]
set apb_scan_budget 3.65
if {[info exists ::env(SCAN_APB_BUDGET)]} {
    set apb_scan_budget $::env(SCAN_APB_BUDGET)
}
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# crossings between clk and apb_pclk
# The clocks are asynchronous. Every crossing passes a two-stage synchronizer or
# is data held in a register until a synchronized handshake samples it, so each
# path is bounded by one period of its destination clock and has no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# resets
# rst_n and apb_presetn are asynchronous inputs that reach only the first stages of
# their synchronizers (apb_presetn also in the clk domain), so they are bounded by
# one period of the faster clock and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
