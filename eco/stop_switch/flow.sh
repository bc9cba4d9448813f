#!/usr/bin/env bash
# ECO 3 on the spares revision's signed-off database, metal only, as the flow
# variant stop_switch in build/flow_spares, with the synthesis of its RTL
# beside it for the sign-off's equivalence check.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

sources=build/revisions/stop_switch
[ -f "$sources/design.json" ] || { echo "stop switch: no $sources/design.json, run eco/stop_switch/revision.sh" >&2; exit 1; }
export FLOW_WORK=${SPARES_WORK:-build/flow_spares}
export FLOW_CONFIG=spares/config.mk
results=$FLOW_WORK/results/ihp-sg13g2/molding_tpd

# the change on the routed database
flow/metal_eco/run.sh stop_switch eco eco/stop_switch/edits.tcl

# the flow's synthesis of ECO 3's RTL, in a work folder of its own
VERILOG_FILES=$(python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' "$sources/design.json")
FLOW_WORK=$FLOW_WORK/eco_synth/stop_switch VERILOG_FILES="$VERILOG_FILES" flow/stage.sh synth
cp "$FLOW_WORK/eco_synth/stop_switch/results/ihp-sg13g2/molding_tpd/base/1_2_yosys.v" "$results/stop_switch/1_2_yosys.v"
