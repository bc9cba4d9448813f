#!/usr/bin/env bash
# runs stages of the flow on the four-lane derivative's sources: four_lane/flow.sh STAGE...
# Each stage reruns only when the content of its inputs changed (flow/stage.sh).
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

sources=build/revisions/four_lane
[ -f "$sources/design.json" ] || { echo "four lane: no $sources/design.json, run four_lane/revision.sh" >&2; exit 1; }

export FLOW_WORK=${FOUR_LANE_WORK:-build/flow_four_lane}
export FLOW_CONFIG=four_lane/config.mk
VERILOG_FILES=$(python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' "$sources/design.json")
export VERILOG_FILES

for stage in "$@"; do
    flow/stage.sh "$stage"
done
