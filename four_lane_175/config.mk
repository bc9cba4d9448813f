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
# The read from an SRAM needs more lead at 5.70 ns; placement models the lead
# that the branch is trimmed to below, less its usual loss by sign-off.
export SRAM_CLOCK_LEAD = 1.45

# clock tree
# The SRAM branch's lead at slow, from four_lane_175/lead_trial.sh on the
# derivative's signed-off layout timed at 5.70 ns: at its lead of 1.164 to
# 1.287 ns the read has +0.452 ns of setup at slow and gains about 0.105 ns a
# 0.1 ns of lead, while the inputs' setup at slow (2.710 ns) and the read's hold
# at fast (1.139 ns) stay far away. The derivative lost up to 0.09 ns of its
# target by sign-off, so 1.50 gives about 1.41 to 1.54 ns.
export SRAM_CLOCK_LEAD_TARGET = 1.50

# The flow reads setup about 0.26 ns kinder than the sign-off on this outline
# (route-12-four-lane), so every repair after the tree holds that gap and the
# aim of +0.2 ns in hand. Hold repair then leaves a path within this margin of
# its setup limit to the ECO stage's small delay cells.
export SETUP_SLACK_MARGIN = 0.5

# routing

# final
# The hold targets read this revision's extraction and are timed against its
# period.
export ECO_SIGNOFF = four_lane_175/molding_tpd_four_lane_175.toml
