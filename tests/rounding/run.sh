#!/usr/bin/env bash
# runs the first ECO's tests on the revision's RTL from the repository root, after eco/rounding/revision.sh
set -euo pipefail

revision=${REVISION_DIR:-build/revisions/rounding}
rtl=${RTL_DIR:-$revision/rtl}
build=$(realpath -m "${BUILD_DIR:-build/rounding}")
mkdir -p "$build"
passed=0
failed=0

# one verdict line a bench, from its last line
count() {
    local name=$1
    local verdict
    verdict=$(tail -1 "$build/$name.log")
    if grep -q '^[0-9]* passed, [0-9]* failed$' <<< "$verdict"; then
        passed=$((passed + ${verdict%% *}))
        failed=$((failed + $(awk '{print $3}' <<< "$verdict")))
    else
        failed=$((failed + 1))
    fi
    echo "$name: $verdict"
}

# write-back stage over every code of its input, behind the lane's soft-input buffer
if verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tpd_write_back_tb --Mdir "$build/write_back" -o write_back_bench \
        "$rtl/tpd_lane_buffer.sv" "$rtl/tpd_lane_emit.sv" "$rtl/tpd_clock_gate.sv" \
        tests/lane/clock_gate_latch.sv tests/rounding/tpd_write_back_tb.sv > "$build/write_back.build.log" 2>&1; then
    "$build/write_back/write_back_bench" +verilator+quiet 2>&1 | grep -v 'Verilog \$finish' > "$build/write_back.log" || true
else
    tail -20 "$build/write_back.build.log" > "$build/write_back.log"
fi
grep -m 5 'ERROR' "$build/write_back.log" || true
count write_back

# the lane bench of the revision, on the lane vectors of tests/cases/rounding
rtl=$(realpath "$rtl")
(cd "$revision" && RTL_DIR=$rtl BUILD_DIR=$build/lane tests/lane/run.sh) > "$build/lane.log" 2>&1 || true
grep -v '^[0-9]* passed, [0-9]* failed$' "$build/lane.log" || true
count lane

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
