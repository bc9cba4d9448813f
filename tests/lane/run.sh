#!/usr/bin/env bash
# builds and runs the Chase lane bench from the repository root
set -euo pipefail

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/lane/bench}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# the bench, with the kit's model of the clock gate or with a plain latch
build_bench() {
    local name=$1
    shift
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module tpd_chase_lane_tb --Mdir "$build/$name" -o lane_bench \
        "$rtl/tpd_clock_gate.sv" \
        "$rtl/tpd_lane_receive.sv" \
        "$rtl/tpd_lane_buffer.sv" \
        "$rtl/tpd_lane_decode.sv" \
        "$rtl/tpd_lane_emit.sv" \
        "$rtl/tpd_chase_lane.sv" \
        tests/lane/tpd_chase_lane_tb.sv \
        "$@" > "$build/$name.build.log" 2>&1
}

# One verdict line a run. The simulator's own $finish note is dropped, and a run
# that stops early, on an assertion for example, counts as one failure.
passed=0
failed=0
run_bench() {
    local name=$1
    shift
    local log=$build/$name.log
    "$build/${name%%.*}/lane_bench" +verilator+quiet "$@" 2>&1 | grep -v 'Verilog \$finish' > "$log" || true
    local verdict
    verdict=$(tail -1 "$log")
    if grep -q '^[0-9]* passed, [0-9]* failed$' <<< "$verdict"; then
        passed=$((passed + ${verdict%% *}))
        failed=$((failed + $(awk '{print $3}' <<< "$verdict")))
    else
        grep -m 5 -i 'error' "$log" || true
        failed=$((failed + 1))
    fi
    echo "$name: $verdict"
}

if ! build_bench kit -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v"; then
    tail -20 "$build/kit.build.log"
    echo "0 passed, 1 failed"
    exit 1
fi
if ! build_bench latch tests/lane/clock_gate_latch.sv; then
    tail -20 "$build/latch.build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# The random starts run a few cycles before the first reset, with every
# register and latch at a random value. Seeds 1 and 4 start with a buffer-order
# state that trips the lane's assertions unless they wait for a reset.
run_bench kit
run_bench kit.random1 +late_reset +verilator+rand+reset+2 +verilator+seed+1
run_bench kit.random4 +late_reset +verilator+rand+reset+2 +verilator+seed+4
run_bench latch
run_bench latch.random1 +late_reset +verilator+rand+reset+2 +verilator+seed+1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
