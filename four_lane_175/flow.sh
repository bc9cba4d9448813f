#!/usr/bin/env bash
# runs stages of the flow on the four-lane speed grade's sources: four_lane_175/flow.sh STAGE...
# Each stage reruns only when the content of its inputs changed (flow/stage.sh).
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

sources=build/revisions/four_lane_175
[ -f "$sources/design.json" ] || { echo "four-lane speed grade: no $sources/design.json, run four_lane_175/revision.sh" >&2; exit 1; }

export FLOW_WORK=${FOUR_LANE_175_WORK:-build/flow_four_lane_175}
export FLOW_CONFIG=four_lane_175/config.mk
VERILOG_FILES=$(python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' "$sources/design.json")
export VERILOG_FILES

# The setup stage is the revision's own, after the ECO stage (setup_eco/run.sh).
for stage in "$@"; do
    if [ "$stage" = setup ]; then
        four_lane_175/setup_eco/run.sh "$FLOW_WORK"
    else
        flow/stage.sh "$stage"
    fi
done
