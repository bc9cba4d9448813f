# The tape-out base: the early-stop revision's sources laid out anew at
# 7.30 ns in the base's die, with a spare-cell fabric placed after global
# placement. Its sources are written by spares/revision.sh, which
# spares/flow.sh passes in VERILOG_FILES.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# design

# floorplan
# The base's outline, and with it the base's SRAM places and grid, so that the
# revision drops into the base's place in the chip.
export FLOORPLAN_CORE_SIZE = 2003.52 1334.34

# pins
# Every pin at the position and on the layer of the base's abstract.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_abstract.tcl
export PINS_ABSTRACT = $(PROJECT_DIR)/views/base/molding_tpd.lef

# placement
# The spare groups are placed by region after global placement, ahead of the
# scan stitching, so that their flip-flops join the chains of their clocks.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/spares/post_global_place.tcl
export SPARE_REACH = 215

# Each clk chain starts and ends on a register beside its scan pin, as in the
# speed grade. Stripe ends as in the base left chain 6 with no register with a
# reset to end on: only 299 of this netlist's 7,869 flops may end a chain.
export SCAN_ENDS_AT_PINS = 1

# clock tree
# The spares are fixed where detailed placement put them before the tree is
# built, and keep those places through every later stage.
export PRE_CTS_TCL = $(PROJECT_DIR)/spares/pre_cts.tcl

# routing
# The registers are trimmed once more after global routing, on routed
# parasitics, and timing is repaired again there (runs/route-08-speed-grade.rst).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_trim_routed.tcl

# final
# The ECO stage's delay cells go to every endpoint within 0.08 ns of its hold
# limit, in two rounds, and a clock net over the fanout limit is split below
# its first buffer, as in the speed grade.
export ECO_HOLD_MARGIN = 0.08
export ECO_ROUNDS = 2
export ECO_CLOCK_SPLIT_BELOW = 1
