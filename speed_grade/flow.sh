#!/usr/bin/env bash
# runs stages of the flow on the speed grade's sources: speed_grade/flow.sh STAGE...
# Each stage reruns only when the content of its inputs changed (flow/stage.sh).
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

sources=build/revisions/speed_grade
[ -f "$sources/design.json" ] || { echo "speed grade: no $sources/design.json, run speed_grade/revision.sh" >&2; exit 1; }

export FLOW_WORK=${SPEED_WORK:-build/flow_175}
export FLOW_CONFIG=speed_grade/config.mk
VERILOG_FILES=$(python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' "$sources/design.json")
export VERILOG_FILES

# The load stage is the speed grade's own, after the ECO stage (load_eco/run.sh).
for stage in "$@"; do
    if [ "$stage" = load ]; then
        speed_grade/load_eco/run.sh "$FLOW_WORK"
    else
        flow/stage.sh "$stage"
    fi
done
