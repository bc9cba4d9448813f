FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_WORK ?= build/flow
export FLOW_WORK
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/molding_tpd/base
OPENROAD = openroad -exit -no_init -threads 6

.PHONY: synth floorplan gp place cts route final eco gds power-sources picture signoff check-floorplan check-floorplan-test clean own-checks own-checks-self-test own-checks-placed ci cases mutant-checks revision-rounding revision-early-stop eco-tests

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

# the whole sign-off of the routed design, its figures into runs/signoff.csv,
# then the project's own checks on the same layout
signoff: power-sources
	signoff run signoff/molding_tpd.toml -j 8 --record
	CHECK_PLACED_ODB=$(RESULTS)/3_place.odb scripts/own_checks.sh --stage 6_final $(ECO_RESULTS)

# revision sources: each ECO's patches applied to a copy of the frozen files
revision-rounding:
	eco/rounding/revision.sh build/revisions/rounding

revision-early-stop:
	eco/early_stop/revision.sh build/revisions/early_stop

# the ECO revisions' own tests: write-back for every input code, the lane,
# and the top-level bench runs against each revision's vectors
eco-tests: revision-rounding revision-early-stop
	python3 -m pytest -q tests/rounding
	REVISION_DIR=build/revisions/rounding BUILD_DIR=build/rounding tests/rounding/run.sh
	REVISION_DIR=build/revisions/early_stop BUILD_DIR=build/early_stop tests/rounding/run.sh
	signoff run eco/rounding/molding_tpd_rounding.toml --only lock,design,bench -D revision=build/revisions/rounding --out build/signoff/rounding-function
	signoff run eco/early_stop/molding_tpd_early_stop.toml --only lock,design,bench --out build/signoff/early_stop-function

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
