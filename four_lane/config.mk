# The four-lane derivative: ECO 3's function with four Chase lanes, laid out in
# an outline of its own with the low-power stepping's flow, tree plan, spare
# fabric, scan order and hold classes (Molding-TPD revisions, section
# Four-lane derivative).
include $(dir $(DESIGN_CONFIG))../low_power/config.mk

# design

# floorplan
# The derivative's own outline, 1.5:1, which its first netlist filled to 46%.
# Later netlists keep it, so the chip's place for the derivative holds.
export FLOORPLAN_CORE_SIZE = 2355.84 1572.48

# pins
# Every pin stays where the derivative's committed abstract has it. The
# first layout spread the base's pins over this outline's longer edges
# (four_lane/pins_spread.tcl).
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_abstract.tcl
export PINS_ABSTRACT = $(PROJECT_DIR)/views/four_lane/molding_tpd.lef

# placement

# clock tree
# The SRAM branch's lead at slow, set for this outline's SRAM places by
# scripts/sram_lead_trial.tcl on the stepping's signed-off layout: the 256x48
# inputs clear 0.06 ns of hold at every corner without delay cells from a lead
# of about 1.07 to 1.14 ns, and a branch loses up to 0.125 ns of its target by
# sign-off. The SRAM inputs' setup and the read's hold at fast stay over 1 ns
# away. The placement's model of the lead stays the base's 0.8 ns.
export SRAM_CLOCK_LEAD_TARGET = 1.25

# The stepping's hook, then the gate clusters: a gate with 57 to 200 registers
# has them clustered before the tree, so that its first buffer drives at most
# eight leaves (four_lane/tree_trial.sh, trial clusters).
export PRE_CTS_TCL = $(PROJECT_DIR)/four_lane/pre_cts.tcl

# routing

# final
# The hold targets by endpoint class read the sign-off's extraction of this
# revision, and a path from or to a port is judged against the reference
# register that the sign-off picks at each corner.
export ECO_SIGNOFF = four_lane/molding_tpd_four_lane.toml
export ECO_PORT_REFERENCE_BY_CORNER = 1
