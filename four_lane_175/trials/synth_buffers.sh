#!/usr/bin/env bash
# Synthesis trial behind the four-lane speed grade's buffer count: the revision's
# and the four-lane derivative's sources synthesized with one setting changed at
# a time, each counted with and without ABC's buffers and each buffer traced to
# the net at the root of its tree (trials/buffer_roots.py).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=$root/${SYNTH_TRIAL_OUT:-build/synth_buffers_four_lane_175}
mkdir -p "$out"

# synth NAME CONFIGURATION REVISION [SETTING=VALUE...]
synth() {
    local name=$1 config=$2 revision=$3
    shift 3
    local files
    files=$(python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' \
        "build/revisions/$revision/design.json")
    rm -rf "$out/$name"
    make -j 1 --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$root/$config" \
        WORK_HOME="$out/$name" NUM_CORES=1 VERILOG_FILES="$files" "$@" \
        do-yosys-canonicalize do-yosys do-1_synth >"$out/$name.log" 2>&1
}

# one setting at a time
synth revision four_lane_175/config.mk four_lane_175 &
synth revision_period_730 four_lane_175/config.mk four_lane_175 ABC_CLOCK_PERIOD_IN_PS=7300 &
synth revision_read_registers four_lane_175/config.mk four_lane_175 SYNTH_NORDFF=0 &
synth derivative four_lane/config.mk four_lane &
synth derivative_nordff four_lane/config.mk four_lane SYNTH_NORDFF=1 &
wait

# counts and roots
for name in revision revision_period_730 revision_read_registers derivative derivative_nordff; do
    python3 four_lane_175/trials/buffer_roots.py "$name" \
        "$out/$name/results/ihp-sg13g2/molding_tpd/base/1_2_yosys.v" | tee "$out/$name.txt"
done
