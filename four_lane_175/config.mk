# The four-lane speed grade: the four-lane derivative's sources with the speed
# grade's register move, at 5.70 ns in the derivative's die and pins, with the
# derivative's flow (Molding-TPD revisions, section Four-lane speed grade).
include $(dir $(DESIGN_CONFIG))../four_lane/config.mk

# design
# The flow's constraints read the period and chain 7's scan budget from the
# environment, as in the speed grade.
export CORE_PERIOD = 5.70
export SCAN_APB_BUDGET = 10.0

# The area mapping reads no period, so this changes nothing in the netlist; it
# is set so that no setting of the flow states 7.30 ns. The register in front of
# the position table stays, so that the equivalence check matches it by name.
export ABC_CLOCK_PERIOD_IN_PS = 5700
export SYNTH_NORDFF = 1

# floorplan
# The derivative's core, so that the die and every pin stay where the chip
# has them.
export FLOORPLAN_CORE_SIZE = 2355.84 1572.48

# pins
# Every pin at the position and on the layer of the derivative's abstract.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_abstract.tcl
export PINS_ABSTRACT = $(PROJECT_DIR)/views/four_lane/molding_tpd.lef

# placement

# clock tree

# routing

# final
# The hold targets read this revision's extraction and are timed against its
# period.
export ECO_SIGNOFF = four_lane_175/molding_tpd_four_lane_175.toml
