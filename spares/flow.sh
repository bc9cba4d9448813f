#!/usr/bin/env bash
# runs stages of the flow on the tape-out base's sources: spares/flow.sh STAGE...
# Each stage reruns only when the content of its inputs changed (flow/stage.sh).
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

sources=build/revisions/spares
[ -f "$sources/design.json" ] || { echo "spares: no $sources/design.json, run spares/revision.sh" >&2; exit 1; }

export FLOW_WORK=${SPARES_WORK:-build/flow_spares}
export FLOW_CONFIG=spares/config.mk
VERILOG_FILES=$(python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' "$sources/design.json")
export VERILOG_FILES

for stage in "$@"; do
    flow/stage.sh "$stage"
done
