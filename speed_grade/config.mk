# The 175 MHz speed grade: the base's flow with what follows the core period
# changed, under the base's section labels. Its sources are the frozen RTL with
# speed_grade/rtl.patch applied, written by speed_grade/revision.sh, which
# speed_grade/flow.sh passes in VERILOG_FILES.
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# design
# The flow's and the sign-off's constraints read the period from the
# environment; the scan ports in func keep half the period of their clock.
export CORE_PERIOD = 5.70
export SCAN_APB_BUDGET = 10.0

# ABC's area script maps without a delay target, so at 5,700 ps it writes the
# same netlist as at 7,300 ps; the period acts through placement and repair.
export ABC_CLOCK_PERIOD_IN_PS = 5700
export SYNTH_NORDFF = 1

# floorplan
# The base's outline, and with it the base's SRAM places and grid, so that the
# speed grade drops into the base's place in the chip.
export FLOORPLAN_CORE_SIZE = 2003.52 1334.34

# pins
# Every pin at the position and on the layer of the base's abstract.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_abstract.tcl
export PINS_ABSTRACT = $(PROJECT_DIR)/views/base/molding_tpd.lef

# placement
# The read from an SRAM needs about 1.3 to 1.4 ns of lead at slow after
# extraction at 5.70 ns, which placement models as 1.35 ns.
export SRAM_CLOCK_LEAD = 1.35

# Each clk scan chain starts and ends on a register beside its scan pin, since
# the scan ports keep only half the period in func.
export SCAN_ENDS_AT_PINS = 1

# clock tree
# The trim after the tree aims 0.15 ns above the lead wanted, the base's loss
# from the tree to the extracted layout.
export SRAM_CLOCK_LEAD_TARGET = 1.50

# routing
# The registers are trimmed once more after global routing, on routed
# parasitics, and timing is repaired again there.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_trim_routed.tcl

# final
# The ECO stage's delay cells go to every endpoint within 0.08 ns of its hold
# limit. The base's stage took those within 0.04 ns, and the rerouting around
# its cells left the base at +0.024 ns. A second round takes what the first
# one's changes left within that margin.
export ECO_HOLD_MARGIN = 0.08
export ECO_ROUNDS = 2

# A clock net over the fanout limit is split below its first buffer, so that
# a clock gate drives that buffer alone (runs/route-08-speed-grade.rst).
export ECO_CLOCK_SPLIT_BELOW = 1
