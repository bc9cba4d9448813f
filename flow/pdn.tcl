# supply connections, SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails meet the TopMetal1 straps, which are the block's supply pins,
# through via stacks. Metal5 straps over the rows would cut those stacks
# (PDN-0179), so Metal5 carries supply only over the SRAMs. TopMetal2 belongs
# to the chip and stays empty, so there is no ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, where
# the core grid does not reach: Metal5 straps cross them and the TopMetal1
# straps above feed the Metal5 straps.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
    -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 30.24 -offset 7.56
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
