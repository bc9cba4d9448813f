FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_WORK ?= build/flow
export FLOW_WORK
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/molding_tpd/base
OPENROAD = openroad -exit -no_init -threads 6

.PHONY: synth floorplan gp place cts route final eco gds power-sources picture signoff check-floorplan check-floorplan-test clean own-checks own-checks-self-test own-checks-placed ci cases mutant-checks revision-rounding revision-early-stop revision-stop-switch eco-tests eco-rounding eco-early-stop views-base views-rounding views-early-stop views-commit signoff-rounding signoff-early-stop signoff-release release picture-eco speed-grade-sources speed-grade power-sources-speed-grade views-speed-grade signoff-speed-grade picture-speed-grade ports-speed-grade check-floorplan-speed-grade speed-grade-proof spares-sources spares views-spares signoff-spares picture-spares stop-switch stop-switch-layers views-stop-switch signoff-stop-switch picture-stop-switch picture-spares-groups low-power-sources low-power views-low-power signoff-low-power clock-low-power picture-low-power four-lane-sources four-lane power-sources-four-lane views-four-lane signoff-four-lane four-lane-function clock-four-lane ports-four-lane picture-four-lane mutant-checks-four-lane

# flow stages, each rerun only when the content of its inputs changed
synth:
	flow/stage.sh synth

floorplan: synth
	flow/stage.sh floorplan

gp: floorplan
	flow/stage.sh gp

place: gp
	flow/stage.sh place

cts: place
	flow/stage.sh cts

# global route, its judgement, detailed route
route: cts
	flow/stage.sh route

# fill, final report with extracted parasitics, GDS
final: route
	flow/stage.sh final

# changes on the routed database, as the variant eco
eco: final
	flow/stage.sh eco

gds: eco

# floorplan and scan targets on the placed design
check-floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

# the check must pass there and reject the same design with one SRAM flipped
check-floorplan-test: place
	scripts/check_floorplan_test.sh $(RESULTS)/3_place.odb

clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/stamps

# the project's own checks on the final layout, and on the placed one with a scratch clock tree
own-checks:
	CHECK_PLACED_ODB=$(RESULTS)/3_place.odb scripts/own_checks.sh $(ECO_RESULTS)

own-checks-self-test:
	CHECK_PLACED_ODB=$(RESULTS)/3_place.odb scripts/own_checks.sh --self-test $(ECO_RESULTS)

own-checks-placed: place
	scripts/own_checks.sh --stage 3_place $(RESULTS)

# IR drop feed points where the assumed chip straps cross the block's pins
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/molding_tpd/eco
power-sources: eco
	SOURCES_ODB=$(ECO_RESULTS)/6_final.odb SOURCES_OUT=signoff/molding_tpd.sources.toml \
		$(OPENROAD) scripts/power_sources.tcl

# a small picture of the routed layout, from the final report's, for the README
picture: eco
	convert $(FLOW_WORK)/reports/ihp-sg13g2/molding_tpd/eco/final_routing.webp.png \
		-resize 640x -colors 48 runs/routed.png

REVISIONS = $(FLOW_WORK)/results/ihp-sg13g2/molding_tpd

# pictures of the cells each ECO added to the routed base, ECO 2's beside ECO 1's
ECO_PICTURE = $(PYTHON_EXE) flow/views/eco_picture.py \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	--lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
picture-eco: eco-early-stop
	$(ECO_PICTURE) $(ECO_RESULTS)/6_final.def $(REVISIONS)/rounding/6_final.def \
		$(REVISIONS)/rounding/6_final.gds runs/eco-rounding.png
	$(ECO_PICTURE) $(ECO_RESULTS)/6_final.def $(REVISIONS)/early_stop/6_final.def \
		$(REVISIONS)/early_stop/6_final.gds runs/eco-early-stop.png --earlier $(REVISIONS)/rounding/6_final.def

# hand-off views of each revision: GDS, abstract, Liberty at three corners,
# netlist, SPEF at maximum and minimum RC, the SDC of each mode
views-base: eco
	flow/views/views.sh $(ECO_RESULTS) build/views/base

views-rounding: eco-rounding
	flow/views/views.sh $(REVISIONS)/rounding build/views/rounding

views-early-stop: eco-early-stop
	flow/views/views.sh $(REVISIONS)/early_stop build/views/early_stop

# the small views into views/, after a change that moves them
VIEWS = molding_tpd.lef molding_tpd_slow_1p08V_125C.lib molding_tpd_typ_1p20V_25C.lib \
	molding_tpd_fast_1p32V_m40C.lib molding_tpd_func.sdc molding_tpd_shift.sdc molding_tpd.v.gz
views-commit:
	for revision in base rounding early_stop speed_grade spares stop_switch low_power four_lane four_lane_175; do \
		mkdir -p views/$$revision && (cd build/views/$$revision && cp $(VIEWS) $(CURDIR)/views/$$revision/); \
	done

# the whole sign-off of the routed design, its figures into runs/signoff.csv,
# then the project's own checks on the same layout
SIGNOFF_JOBS ?= 8
signoff: power-sources views-base
	signoff run signoff/molding_tpd.toml -j $(SIGNOFF_JOBS) --record
	CHECK_PLACED_ODB=$(RESULTS)/3_place.odb scripts/own_checks.sh --stage 6_final $(ECO_RESULTS)

# netlist and layout ECO of each revision on the routed database before it,
# and the [frozen] exceptions against the base that it writes
eco-rounding: eco
	flow/eco_netlist/run.sh rounding
	python3 flow/eco_netlist/frozen.py rounding --work $(FLOW_WORK) --output eco/rounding/frozen.toml

eco-early-stop: eco-rounding
	flow/eco_netlist/run.sh early_stop rounding
	python3 flow/eco_netlist/frozen.py rounding early_stop --work $(FLOW_WORK) --output eco/early_stop/frozen.toml

# An ECO revision's chains may part by the flip-flops it stitched in.
new_flops = $(shell sed -n 's/.* and \([0-9]*\) new flip-flops.*/\1/p' eco/$(1)/frozen.toml)

signoff-rounding: power-sources eco-rounding views-rounding revision-rounding
	signoff run eco/rounding/molding_tpd_rounding.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/rounding
	CHECK_PLACED_ODB=$(RESULTS)/3_place.odb CHAIN_SPREAD=$$((1 + $(call new_flops,rounding))) \
		OWN_WORK=build/own_rounding CLOCK_PARASITICS=build/signoff/rounding/parasitics scripts/own_checks.sh --stage 6_final $(REVISIONS)/rounding

signoff-early-stop: power-sources eco-early-stop views-early-stop revision-early-stop
	signoff run eco/early_stop/molding_tpd_early_stop.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/early_stop
	CHECK_PLACED_ODB=$(RESULTS)/3_place.odb CHAIN_SPREAD=$$((1 + $(call new_flops,early_stop))) \
		OWN_WORK=build/own_early_stop CLOCK_PARASITICS=build/signoff/early_stop/parasitics scripts/own_checks.sh --stage 6_final $(REVISIONS)/early_stop

# the base's whole sign-off with the release bars, whose figures must lie
# within 2% of the committed record
signoff-release: power-sources views-base
	signoff run signoff/molding_tpd.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release
	CHECK_PLACED_ODB=$(RESULTS)/3_place.odb CLOCK_PARASITICS=build/signoff/release/parasitics scripts/own_checks.sh --stage 6_final $(ECO_RESULTS)

# release 1.0: the three revisions signed off, side by side under make -j 3;
# the ECO revisions rewrite their rows of runs/signoff.csv
release: signoff-release signoff-rounding signoff-early-stop

# revision sources: each ECO's patches applied to a copy of the frozen files
revision-rounding:
	eco/rounding/revision.sh build/revisions/rounding

revision-early-stop:
	eco/early_stop/revision.sh build/revisions/early_stop

revision-stop-switch:
	eco/stop_switch/revision.sh build/revisions/stop_switch

# the ECO revisions' own tests: write-back for every input code, the lane,
# and the top-level bench runs against each revision's vectors
eco-tests: revision-rounding revision-early-stop revision-stop-switch
	python3 -m pytest -q tests/rounding
	REVISION_DIR=build/revisions/rounding BUILD_DIR=build/rounding tests/rounding/run.sh
	REVISION_DIR=build/revisions/early_stop BUILD_DIR=build/early_stop tests/rounding/run.sh
	signoff run eco/rounding/molding_tpd_rounding.toml --only lock,design,bench -D revision=build/revisions/rounding --out build/signoff/rounding-function
	signoff run eco/early_stop/molding_tpd_early_stop.toml --only lock,design,bench --out build/signoff/early_stop-function
	python3 -m pytest -q tests/model/test_stop_switch.py
	signoff run eco/stop_switch/molding_tpd_stop_switch.toml --only lock,design,bench --out build/signoff/stop_switch-function

# every landing
ci:
	scripts/ci.sh

cases:
	python3 model/generate_cases.py
	python3 model/generate_cases.py --rounding
	python3 model/generate_cases.py --early-stop

# the mutants that survive the top-level bench, caught by the lane test or
# proved equivalent, for the four-lane and the two-lane draws; fails while one
# is open, about half an hour
mutant-checks:
	tests/mutants/run.sh; first=$$?; tests/mutants_two_lane/run.sh && [ $$first -eq 0 ]

# the 175 MHz speed grade: the frozen RTL with speed_grade/rtl.patch, the flow
# with speed_grade/config.mk in build/flow_175 and its own load stage, its IR
# drop feed points, views, whole sign-off and own checks
SPEED_RESULTS = build/flow_175/results/ihp-sg13g2/molding_tpd
SPEED_PERIOD = CORE_PERIOD=5.70 SCAN_APB_BUDGET=10.0

speed-grade-sources:
	speed_grade/revision.sh build/revisions/speed_grade

speed-grade: speed-grade-sources
	speed_grade/flow.sh synth floorplan gp place cts route final eco load

power-sources-speed-grade: speed-grade
	SOURCES_ODB=$(SPEED_RESULTS)/load/6_final.odb SOURCES_OUT=signoff/molding_tpd_175.sources.toml \
		$(OPENROAD) scripts/power_sources.tcl

views-speed-grade: speed-grade
	$(SPEED_PERIOD) VIEWS_DESIGN=build/revisions/speed_grade/design.json \
		flow/views/views.sh $(SPEED_RESULTS)/load build/views/speed_grade

signoff-speed-grade: power-sources-speed-grade views-speed-grade
	signoff run signoff/molding_tpd_175.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/molding_tpd_175
	$(SPEED_PERIOD) FLOW_CONFIG=speed_grade/config.mk CHECK_PLACED_ODB=$(SPEED_RESULTS)/base/3_place.odb \
		OWN_WORK=build/own_speed_grade CLOCK_PARASITICS=build/signoff/molding_tpd_175/parasitics \
		ABSTRACT_REFERENCE=views/base/molding_tpd.lef ABSTRACT=build/views/speed_grade/molding_tpd.lef \
		CHAIN_END_DISTANCE=$(SPEED_CHAIN_END) scripts/own_checks.sh --stage 6_final $(SPEED_RESULTS)/load

# port timing by interface on the sign-off's constraints and parasitics
ports-speed-grade: speed-grade
	mkdir -p build/ports_speed_grade
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		$(SPEED_PERIOD) PORT_ODB=$(SPEED_RESULTS)/load/6_final.odb PORT_CORNER=$${corner%%_*} \
		PORT_SDC=build/signoff/molding_tpd_175/timing/func/$$corner/effective.sdc \
		PORT_SPEF=build/signoff/molding_tpd_175/parasitics/$$corner.spef \
		timeout 1800 openroad -exit -no_init -threads 2 scripts/port_timing.tcl \
		>build/ports_speed_grade/$${corner%%_*}.txt || exit 1; \
	done
	python3 scripts/port_slack.py --ports build/ports_speed_grade/slow.txt build/ports_speed_grade/fast.txt \
		| tee build/ports_speed_grade/table.rst

# The chain ends lie beside their pins, up to the nearest flop with a reset
# that may end a chain.
SPEED_CHAIN_END = 400
check-floorplan-speed-grade:
	CHECK_ODB=$(SPEED_RESULTS)/base/3_place.odb FLOW_CONFIG=speed_grade/config.mk CHAIN_END_DISTANCE=$(SPEED_CHAIN_END) \
		$(OPENROAD) scripts/check_floorplan.tcl

picture-speed-grade: speed-grade
	convert build/flow_175/reports/ihp-sg13g2/molding_tpd/load/final_routing.webp.png \
		-resize 640x -colors 48 runs/routed_175.png

# the speed grade's register move, proved by sequential equivalence
speed-grade-proof:
	tests/speed_grade/run.sh

# the tape-out base: revision ECO 2's sources laid out anew at 7.30 ns in the
# base's die with the spare-cell fabric, in build/flow_spares, its views,
# whole sign-off and own checks
SPARES_RESULTS = build/flow_spares/results/ihp-sg13g2/molding_tpd

spares-sources:
	spares/revision.sh build/revisions/spares

spares: spares-sources
	spares/flow.sh synth floorplan gp place cts route final eco

views-spares: spares
	flow/views/views.sh $(SPARES_RESULTS)/eco build/views/spares

# The die, pins and grid are the base's, so the IR drop's feed points are too.
signoff-spares: views-spares
	signoff run spares/molding_tpd_spares.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/molding_tpd_spares
	FLOW_CONFIG=spares/config.mk CHECK_PLACED_ODB=$(SPARES_RESULTS)/base/3_place.odb \
		OWN_WORK=build/own_spares CLOCK_PARASITICS=build/signoff/molding_tpd_spares/parasitics \
		ABSTRACT_REFERENCE=views/base/molding_tpd.lef ABSTRACT=build/views/spares/molding_tpd.lef \
		CHAIN_END_DISTANCE=$(SPEED_CHAIN_END) SPARES_PLACED=$(SPARES_RESULTS)/base/3_place.odb \
		scripts/own_checks.sh --stage 6_final $(SPARES_RESULTS)/eco

picture-spares: spares
	convert build/flow_spares/reports/ihp-sg13g2/molding_tpd/eco/final_routing.webp.png \
		-resize 640x -colors 48 runs/routed_spares.png

# ECO 3, the early-stop switch, metal only on the spares revision's routed
# database (flow/metal_eco), as the variant stop_switch; the layers and masks
# it changed against the spares revision's GDS, its views, whole sign-off and
# own checks
STOP_SWITCH_LAYERS = Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3

stop-switch: spares revision-stop-switch
	eco/stop_switch/flow.sh

stop-switch-layers: stop-switch
	mkdir -p build/stop_switch
	$(PYTHON_EXE) scripts/gds_layers.py --expect-only $(STOP_SWITCH_LAYERS) \
		$(SPARES_RESULTS)/eco/6_final.gds $(SPARES_RESULTS)/stop_switch/6_final.gds | tee build/stop_switch/layers.txt

views-stop-switch: stop-switch
	flow/views/views.sh $(SPARES_RESULTS)/stop_switch build/views/stop_switch

signoff-stop-switch: views-stop-switch stop-switch-layers
	signoff run eco/stop_switch/molding_tpd_stop_switch.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/molding_tpd_stop_switch
	FLOW_CONFIG=spares/config.mk CHECK_PLACED_ODB=$(SPARES_RESULTS)/base/3_place.odb \
		OWN_WORK=build/own_stop_switch CLOCK_PARASITICS=build/signoff/molding_tpd_stop_switch/parasitics \
		ABSTRACT_REFERENCE=views/base/molding_tpd.lef ABSTRACT=build/views/stop_switch/molding_tpd.lef \
		CHAIN_END_DISTANCE=$(SPEED_CHAIN_END) SPARES_PLACED=$(SPARES_RESULTS)/base/3_place.odb \
		scripts/own_checks.sh --stage 6_final $(SPARES_RESULTS)/stop_switch

# the spares that ECO 3 used, from its edit log, on its routed layout
STOP_SWITCH_USED = $(shell sed -n 's/.*stop switch: \(spare[0-9]*_[a-z0-9]*\) for .*/\1/p' \
	build/flow_spares/logs/ihp-sg13g2/molding_tpd/stop_switch/6_0_metal_eco_edit.log | paste -sd'|')
picture-stop-switch: stop-switch
	$(ECO_PICTURE) - $(SPARES_RESULTS)/stop_switch/6_final.def $(SPARES_RESULTS)/stop_switch/6_final.gds \
		runs/eco-stop-switch.png --names '^($(STOP_SWITCH_USED))$$' --step 60 --margin 60

# the spare groups on the routed layout of the tape-out base
picture-spares-groups: spares
	$(ECO_PICTURE) - $(SPARES_RESULTS)/eco/6_final.def $(SPARES_RESULTS)/eco/6_final.gds runs/spares-groups.png \
		--names 'spare[0-9]+_' --step 30 --margin 90

# the low-power stepping: ECO 3's sources laid out anew in the tape-out base's
# die and spare fabric with a clock tree built to a plan, in
# build/flow_low_power, its views, whole sign-off, own checks, clock report
# and pictures
LOW_POWER_RESULTS = build/flow_low_power/results/ihp-sg13g2/molding_tpd
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

low-power-sources:
	low_power/revision.sh build/revisions/low_power

low-power: low-power-sources
	low_power/flow.sh synth floorplan gp place cts route final eco

views-low-power: low-power
	flow/views/views.sh $(LOW_POWER_RESULTS)/eco build/views/low_power

signoff-low-power: views-low-power
	signoff run low_power/molding_tpd_low_power.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/molding_tpd_low_power
	FLOW_CONFIG=low_power/config.mk CHECK_PLACED_ODB=$(LOW_POWER_RESULTS)/base/3_place.odb \
		OWN_WORK=build/own_low_power CLOCK_PARASITICS=build/signoff/molding_tpd_low_power/parasitics \
		ABSTRACT_REFERENCE=views/base/molding_tpd.lef ABSTRACT=build/views/low_power/molding_tpd.lef \
		CHAIN_END_DISTANCE=$(SPEED_CHAIN_END) SPARES_PLACED=$(LOW_POWER_RESULTS)/base/3_place.odb \
		scripts/own_checks.sh --stage 6_final $(LOW_POWER_RESULTS)/eco

# clock cells by role and master, clock wire by layer and hold cells by cause
# and stage, on the final layout
clock-low-power: low-power
	mkdir -p build/clock_low_power
	CLOCK_ODB=$(LOW_POWER_RESULTS)/eco/6_final.odb openroad -exit -no_init -threads 1 scripts/clock_buffers.tcl \
		| grep '^clock' | tee build/clock_low_power/cells.txt
	python3 scripts/clock_wire.py $(LOW_POWER_RESULTS)/eco/6_final.def | tee build/clock_low_power/wire.txt
	HOLD_ODB=$(LOW_POWER_RESULTS)/base/4_cts.odb HOLD_OUT=build/clock_low_power/hold_4_cts.tsv \
		openroad -exit -no_init -threads 1 scripts/hold_causes.tcl >/dev/null
	HOLD_ODB=$(LOW_POWER_RESULTS)/eco/6_final.odb HOLD_OUT=build/clock_low_power/hold_final.tsv \
		openroad -exit -no_init -threads 1 scripts/hold_causes.tcl >/dev/null
	cut -f1 build/clock_low_power/hold_4_cts.tsv >build/clock_low_power/hold_4_cts.names
	python3 scripts/hold_causes.py build/clock_low_power/hold_final.tsv build/clock_low_power/hold_4_cts.names \
		| tee build/clock_low_power/hold.txt

picture-low-power: low-power
	convert $(LOW_POWER_RESULTS:results/ihp-sg13g2/molding_tpd=reports/ihp-sg13g2/molding_tpd)/eco/final_routing.webp.png \
		-resize 640x -colors 48 runs/routed_low_power.png
	python3 scripts/clock_picture.py $(LOW_POWER_RESULTS)/eco/6_final.def runs/clock_low_power.png \
		--macro-lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --macro-lef $(SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# the four-lane derivative: ECO 3's function with four Chase lanes in an
# outline of its own, laid out with the low-power stepping's flow in
# build/flow_four_lane, its views, whole sign-off, own checks, clock report
# and pictures
FOUR_LANE_RESULTS = build/flow_four_lane/results/ihp-sg13g2/molding_tpd

four-lane-sources:
	four_lane/revision.sh build/revisions/four_lane

# the function checks at four lanes, which need no layout
four-lane-function: four-lane-sources
	signoff run four_lane/molding_tpd_four_lane.toml --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/four_lane_function

four-lane: four-lane-sources
	four_lane/flow.sh synth floorplan gp place cts route final eco

# the tests and proofs that settle the four-lane mutation run's survivors
mutant-checks-four-lane:
	tests/mutants_four_lane/run.sh

# the four-lane speed grade's sources, its function checks, which need no
# layout, and the speed grade's equivalence proof on its tpd_lane_decode
.PHONY: four-lane-175-sources four-lane-175-function four-lane-175-proof mutant-checks-four-lane-175

four-lane-175-sources:
	four_lane_175/revision.sh build/revisions/four_lane_175

four-lane-175-function: four-lane-175-sources
	signoff run four_lane_175/molding_tpd_four_lane_175.toml --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/four_lane_175_function

four-lane-175-proof:
	tests/speed_grade/run.sh four_lane_175/revision.sh

# the four-lane derivative's survivor tests and proofs, on this revision's
# sources, whose mutation run leaves the same three survivors
mutant-checks-four-lane-175:
	tests/mutants_four_lane/run.sh four_lane_175/revision.sh

# The supply sources lie on the TopMetal1 straps, which the floorplan lays and
# no later stage moves, so the committed file must equal this one.
power-sources-four-lane: four-lane
	SOURCES_ODB=$(FOUR_LANE_RESULTS)/eco/6_final.odb SOURCES_OUT=build/four_lane.sources.toml \
		$(OPENROAD) scripts/power_sources.tcl
	cmp build/four_lane.sources.toml four_lane/molding_tpd_four_lane.sources.toml

views-four-lane: four-lane
	flow/views/views.sh $(FOUR_LANE_RESULTS)/eco build/views/four_lane

signoff-four-lane: views-four-lane power-sources-four-lane
	signoff run four_lane/molding_tpd_four_lane.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/molding_tpd_four_lane
	FLOW_CONFIG=four_lane/config.mk CHECK_PLACED_ODB=$(FOUR_LANE_RESULTS)/base/3_place.odb \
		OWN_WORK=build/own_four_lane CLOCK_PARASITICS=build/signoff/molding_tpd_four_lane/parasitics \
		ABSTRACT_ORDER=1 ABSTRACT_REFERENCE=views/low_power/molding_tpd.lef ABSTRACT=build/views/four_lane/molding_tpd.lef \
		CHAIN_END_DISTANCE=$(SPEED_CHAIN_END) SPARES_PLACED=$(FOUR_LANE_RESULTS)/base/3_place.odb \
		scripts/own_checks.sh --stage 6_final $(FOUR_LANE_RESULTS)/eco

# port timing by group on the sign-off's constraints and extraction, a
# session a corner, since the sign-off's tables miss dec_ready's paths
ports-four-lane: four-lane
	mkdir -p build/ports_four_lane
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		PORT_ODB=$(FOUR_LANE_RESULTS)/eco/6_final.odb PORT_CORNER=$${corner%%_*} \
		PORT_SDC=build/signoff/molding_tpd_four_lane/timing/func/$$corner/effective.sdc \
		PORT_SPEF=build/signoff/molding_tpd_four_lane/parasitics/$$corner.spef \
		timeout 1800 openroad -exit -no_init -threads 2 scripts/port_timing.tcl \
		>build/ports_four_lane/$${corner%%_*}.txt || exit 1; \
	done
	python3 scripts/port_slack.py --ports build/ports_four_lane/slow.txt build/ports_four_lane/fast.txt \
		| tee build/ports_four_lane/table.rst

clock-four-lane: four-lane
	mkdir -p build/clock_four_lane
	CLOCK_ODB=$(FOUR_LANE_RESULTS)/eco/6_final.odb openroad -exit -no_init -threads 1 scripts/clock_buffers.tcl \
		| grep '^clock' | tee build/clock_four_lane/cells.txt
	python3 scripts/clock_wire.py $(FOUR_LANE_RESULTS)/eco/6_final.def | tee build/clock_four_lane/wire.txt
	rm -f build/clock_four_lane/fanout.txt; failed=; \
	for database in base/4_cts.odb base/6_final.odb eco/6_final.odb; do \
		FANOUT_ODB=$(FOUR_LANE_RESULTS)/$$database openroad -exit -no_init -threads 1 scripts/clock_fanout.tcl \
			>build/clock_four_lane/fanout.log || failed=1; \
		echo "$$database" | tee -a build/clock_four_lane/fanout.txt; \
		grep '^clock fanout' build/clock_four_lane/fanout.log | tee -a build/clock_four_lane/fanout.txt; \
	done; [ -z "$$failed" ]
	HOLD_ODB=$(FOUR_LANE_RESULTS)/base/4_cts.odb HOLD_OUT=build/clock_four_lane/hold_4_cts.tsv \
		openroad -exit -no_init -threads 1 scripts/hold_causes.tcl >/dev/null
	HOLD_ODB=$(FOUR_LANE_RESULTS)/eco/6_final.odb HOLD_OUT=build/clock_four_lane/hold_final.tsv \
		openroad -exit -no_init -threads 1 scripts/hold_causes.tcl >/dev/null
	cut -f1 build/clock_four_lane/hold_4_cts.tsv >build/clock_four_lane/hold_4_cts.names
	python3 scripts/hold_causes.py build/clock_four_lane/hold_final.tsv build/clock_four_lane/hold_4_cts.names \
		| tee build/clock_four_lane/hold.txt

picture-four-lane: four-lane
	convert $(FOUR_LANE_RESULTS:results/ihp-sg13g2/molding_tpd=reports/ihp-sg13g2/molding_tpd)/eco/final_routing.webp.png \
		-resize 640x -colors 48 runs/routed_four_lane.png
	mkdir -p build/pictures_four_lane
	UNIT_ODB=$(FOUR_LANE_RESULTS)/base/3_3_place_gp.odb UNIT_TSV=build/pictures_four_lane/gp.tsv \
		openroad -exit -no_init -threads 2 scripts/unit_picture.tcl
	python3 scripts/unit_picture.py build/pictures_four_lane/gp.tsv --placement runs/placed_units_four_lane.png \
		--congestion runs/placed_congestion_four_lane.png | tee build/pictures_four_lane/gp.txt
	UNIT_ODB=$(FOUR_LANE_RESULTS)/base/5_1_grt.odb UNIT_TSV=build/pictures_four_lane/grt.tsv \
		openroad -exit -no_init -threads 2 scripts/unit_picture.tcl
	python3 scripts/unit_picture.py build/pictures_four_lane/grt.tsv --route runs/global_route_four_lane.png \
		| tee build/pictures_four_lane/grt.txt
	python3 scripts/clock_picture.py $(FOUR_LANE_RESULTS)/eco/6_final.def runs/clock_four_lane.png \
		--macro-lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --macro-lef $(SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# the four-lane speed grade: the four-lane derivative's sources with the speed
# grade's register move at 5.70 ns, laid out in the derivative's die and pins
# in build/flow_four_lane_175, its views, whole sign-off, own checks, port
# timing, clock report and pictures
.PHONY: four-lane-175 power-sources-four-lane-175 views-four-lane-175 signoff-four-lane-175 ports-four-lane-175 clock-four-lane-175 picture-four-lane-175
FOUR_LANE_175_RESULTS = build/flow_four_lane_175/results/ihp-sg13g2/molding_tpd

four-lane-175: four-lane-175-sources
	four_lane_175/flow.sh synth floorplan gp place cts route final eco setup

# The die and grid are the derivative's, so the supply sources must equal the
# derivative's committed file, which the sign-off configuration includes.
power-sources-four-lane-175: four-lane-175
	SOURCES_ODB=$(FOUR_LANE_175_RESULTS)/setup/6_final.odb SOURCES_OUT=build/four_lane_175.sources.toml \
		$(OPENROAD) scripts/power_sources.tcl
	cmp build/four_lane_175.sources.toml four_lane/molding_tpd_four_lane.sources.toml

# The flow's functional constraints read the core period and chain 7's scan
# budget from the environment, so the views and the own checks are run with
# the speed grade's settings, and the views are checked against the clocks of
# the revision's design JSON.
views-four-lane-175: four-lane-175
	$(SPEED_PERIOD) VIEWS_DESIGN=build/revisions/four_lane_175/design.json \
		flow/views/views.sh $(FOUR_LANE_175_RESULTS)/setup build/views/four_lane_175

# The abstract is compared with the derivative's pin by pin, in position and
# layer, since the speed grade drops into the derivative's place in the chip.
signoff-four-lane-175: views-four-lane-175 power-sources-four-lane-175
	signoff run four_lane_175/molding_tpd_four_lane_175.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/molding_tpd_four_lane_175
	$(SPEED_PERIOD) FLOW_CONFIG=four_lane_175/config.mk CHECK_PLACED_ODB=$(FOUR_LANE_175_RESULTS)/base/3_place.odb \
		OWN_WORK=build/own_four_lane_175 CLOCK_PARASITICS=build/signoff/molding_tpd_four_lane_175/parasitics \
		ABSTRACT_REFERENCE=views/four_lane/molding_tpd.lef ABSTRACT=build/views/four_lane_175/molding_tpd.lef \
		CHAIN_END_DISTANCE=$(SPEED_CHAIN_END) SPARES_PLACED=$(FOUR_LANE_175_RESULTS)/base/3_place.odb \
		scripts/own_checks.sh --stage 6_final $(FOUR_LANE_175_RESULTS)/setup

# port timing by group on the sign-off's constraints and extraction
# The sign-off resolves the constraints with its configuration's func vars, so
# the port timing is given the period too and fails where clk differs.
ports-four-lane-175: four-lane-175
	mkdir -p build/ports_four_lane_175
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		$(SPEED_PERIOD) PORT_ODB=$(FOUR_LANE_175_RESULTS)/setup/6_final.odb PORT_CORNER=$${corner%%_*} \
		PORT_SDC=build/signoff/molding_tpd_four_lane_175/timing/func/$$corner/effective.sdc \
		PORT_SPEF=build/signoff/molding_tpd_four_lane_175/parasitics/$$corner.spef \
		timeout 1800 openroad -exit -no_init -threads 2 scripts/port_timing.tcl \
		>build/ports_four_lane_175/$${corner%%_*}.txt || exit 1; \
	done
	python3 scripts/port_slack.py --ports build/ports_four_lane_175/slow.txt build/ports_four_lane_175/fast.txt \
		| tee build/ports_four_lane_175/table.rst

clock-four-lane-175: four-lane-175
	mkdir -p build/clock_four_lane_175
	CLOCK_ODB=$(FOUR_LANE_175_RESULTS)/setup/6_final.odb openroad -exit -no_init -threads 1 scripts/clock_buffers.tcl \
		| grep '^clock' | tee build/clock_four_lane_175/cells.txt
	python3 scripts/clock_wire.py $(FOUR_LANE_175_RESULTS)/setup/6_final.def | tee build/clock_four_lane_175/wire.txt
	rm -f build/clock_four_lane_175/fanout.txt; failed=; \
	for database in base/4_cts.odb base/6_final.odb eco/6_final.odb setup/6_final.odb; do \
		FANOUT_ODB=$(FOUR_LANE_175_RESULTS)/$$database openroad -exit -no_init -threads 1 scripts/clock_fanout.tcl \
			>build/clock_four_lane_175/fanout.log || failed=1; \
		echo "$$database" | tee -a build/clock_four_lane_175/fanout.txt; \
		grep '^clock fanout' build/clock_four_lane_175/fanout.log | tee -a build/clock_four_lane_175/fanout.txt; \
	done; [ -z "$$failed" ]
	HOLD_ODB=$(FOUR_LANE_175_RESULTS)/base/4_cts.odb HOLD_OUT=build/clock_four_lane_175/hold_4_cts.tsv \
		openroad -exit -no_init -threads 1 scripts/hold_causes.tcl >/dev/null
	HOLD_ODB=$(FOUR_LANE_175_RESULTS)/setup/6_final.odb HOLD_OUT=build/clock_four_lane_175/hold_final.tsv \
		openroad -exit -no_init -threads 1 scripts/hold_causes.tcl >/dev/null
	cut -f1 build/clock_four_lane_175/hold_4_cts.tsv >build/clock_four_lane_175/hold_4_cts.names
	python3 scripts/hold_causes.py build/clock_four_lane_175/hold_final.tsv build/clock_four_lane_175/hold_4_cts.names \
		| tee build/clock_four_lane_175/hold.txt

picture-four-lane-175: four-lane-175
	convert $(FOUR_LANE_175_RESULTS:results/ihp-sg13g2/molding_tpd=reports/ihp-sg13g2/molding_tpd)/setup/final_routing.webp.png \
		-resize 640x -colors 48 runs/routed_four_lane_175.png
	mkdir -p build/pictures_four_lane_175
	UNIT_ODB=$(FOUR_LANE_175_RESULTS)/base/3_3_place_gp.odb UNIT_TSV=build/pictures_four_lane_175/gp.tsv \
		openroad -exit -no_init -threads 2 scripts/unit_picture.tcl
	python3 scripts/unit_picture.py build/pictures_four_lane_175/gp.tsv --placement runs/placed_units_four_lane_175.png \
		--congestion runs/placed_congestion_four_lane_175.png | tee build/pictures_four_lane_175/gp.txt
	UNIT_ODB=$(FOUR_LANE_175_RESULTS)/base/5_1_grt.odb UNIT_TSV=build/pictures_four_lane_175/grt.tsv \
		openroad -exit -no_init -threads 2 scripts/unit_picture.tcl
	python3 scripts/unit_picture.py build/pictures_four_lane_175/grt.tsv --route runs/global_route_four_lane_175.png \
		| tee build/pictures_four_lane_175/grt.txt
	python3 scripts/clock_picture.py $(FOUR_LANE_175_RESULTS)/setup/6_final.def runs/clock_four_lane_175.png \
		--macro-lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --macro-lef $(SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
