# Pin edges of the plan, measured from the placed SRAMs: slot samples west beside
# the demapper, decoded data east, the pass-through south and north at the
# corridor, and APB, clocks, resets and test pins north at the corridor's end.
# The placer then orders the pins within each edge segment.

source [file join [file dirname [info script]] srams.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo $::env(SRAM_HALO)
array set sram [find_srams]

proc edge {inst side} {
    set box [$inst getBBox]
    return [expr {[$box $side] / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# west, between ch2 and ch1
set slot_low [expr {[edge $sram(ch2) yMax] + $halo}]
set slot_high [expr {[edge $sram(ch1) yMin] - $halo}]
set_io_pin_constraint -region left:$slot_low-$slot_high \
    -pin_names [get_ports {slot_valid slot_sof slot_ready slot_data[*]}]

# east, between the soft-value rows
set dec_low [expr {[edge $sram(sv3) yMax] + $halo}]
set dec_high [expr {[edge $sram(sv2) yMin] - $halo}]
set_io_pin_constraint -region right:$dec_low-$dec_high \
    -pin_names [get_ports {dec_valid dec_ready dec_sof dec_eof dec_rows dec_data[*]}]

# corridor between the west column and the soft-value sets
set corridor_west [expr {[edge $sram(ch0) xMax] + $halo}]
set corridor_east [expr {[edge $sram(sv0) xMin] - $halo}]
set_io_pin_constraint -region bottom:$corridor_west-$corridor_east -pin_names [get_ports {pt_in[*]}]
set_io_pin_constraint -region top:$corridor_west-$corridor_east -pin_names [get_ports {
    pt_out[*] clk rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*]
    apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr test_mode scan_en scan_in[*] scan_out[*]
}]
