# design
export DESIGN_NAME = molding_tpd
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(FLOW_DIR)/molding_tpd.sdc
export MOLDING_TPD_SDC = $(SDC_FILE)

# The flow SDC leaves test_mode and scan_en free, so that placement and repair
# also see the shift paths. The sign-off modes hold them by case analysis.
export FLOW_FREE_TEST_PORTS = 1

# kit SRAMs, black boxes with their own views
# The 256x32 macro is not in the platform folder, so both come from the kit's library.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
# Repair sees both corners. Synthesis maps against the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# cells
# sg13g2_slgcp_1 stays on the platform's list: the flow never picks it, and the
# instances in tpd_clock_gate are kept. dfrbp_1 is barred so that every flop
# maps to dfrbpq, whose scan twin is sg13g2_sdfrbpq_1.
export DONT_USE_CELLS += sg13g2_dfrbp_1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export FLOORPLAN_UTILIZATION ?= 46

# The outline of the frozen RTL's layout stays with every later netlist of the
# base, so the chip's place for the block holds (2003.52 x 1334.34 um core).
export FLOORPLAN_CORE_SIZE = 2003.52 1334.34
export FLOORPLAN_ASPECT = 1.5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export SRAM_HALO = 20
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# pins
# Every pin stays where the base's committed abstract has it. The flow's own
# abstract of the result is that file again, byte for byte.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_abstract.tcl
export PINS_ABSTRACT = $(PROJECT_DIR)/views/base/molding_tpd.lef
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# placement
# The stock metrics reports take minutes a stage; report_place.tcl gives the
# placed figures instead.
export SKIP_REPORT_METRICS = 1

# The target density follows the netlist, a little above the lowest at which
# the cells fit the free core, so that they spread over all of it: the pin
# bands, the demapper's column and the corners. A fixed 0.60 against a lower
# bound near 0.37 packed them into the middle and left a third of the core empty.
export PLACE_DENSITY_LB_ADDON = 0.05

# Spread that thin, the lanes' long decode paths lose wire delay unless the
# placer weights their nets by slack, so placement is timing-driven.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The pin-band registers are fixed at their SRAM pins for global placement and
# released after it, where the scan chains are stitched too.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/pin_bands.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pin_bands_release.tcl

export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sram_clock_lead.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/sram_clock_lead.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/sram_clock_lead.tcl

# clock tree
# The kit's fanout limit of 8 binds the tree too, so leaves take at most eight
# sinks. A tree stage is mostly the buffer's own delay (0.12 ns at slow over
# 190 um in route-05), so runs get a buffer every 200 um. That takes 0.33 ns
# of insertion delay, and of on-chip variation between registers, off the
# tree of every 100 um. The SRAM clock pins leave the tree before it is built
# and hang on a branch of their own after it.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
# Signals and clocks stay on Metal2 to Metal5, with pin access on Metal1.
# TopMetal1 carries only the supply straps.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTE_WNS_LIMIT ?= -0.3

# final
# Decap cells break Metal1 spacing (M1.b) on this kit, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_figures.tcl
