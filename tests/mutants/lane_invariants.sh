#!/usr/bin/env bash
set -uo pipefail

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/mutants/invariants}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# the same builds and runs as tests/lane/run.sh, with the checker added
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
        tests/lane/tpd_chase_lane_invariants.sv \
        "$@" > "$build/$name.build.log" 2>&1
}

runs=0
broken=0
failed=0
run_bench() {
    local name=$1
    shift
    local log=$build/$name.log
    "$build/${name%%.*}/lane_bench" +verilator+quiet "$@" > "$log" 2>&1 || true
    runs=$((runs + 1))
    if grep -q 'u_invariants' "$log"; then
        broken=$((broken + 1))
        echo "$name: $(grep -m 1 'u_invariants' "$log")"
    elif ! grep -q '^[0-9]* passed, 0 failed$' "$log"; then
        failed=$((failed + 1))
        echo "$name: $(tail -1 "$log")"
    else
        echo "$name: $(grep -m 1 ' passed, ' "$log")"
    fi
}

if ! build_bench kit -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
        || ! build_bench latch tests/lane/clock_gate_latch.sv; then
    echo "lane invariants: no bench built"
    exit 1
fi

run_bench kit
run_bench kit.random1 +late_reset +verilator+rand+reset+2 +verilator+seed+1
run_bench kit.random4 +late_reset +verilator+rand+reset+2 +verilator+seed+4
run_bench latch
run_bench latch.random1 +late_reset +verilator+rand+reset+2 +verilator+seed+1

echo "$runs runs, $broken broke an invariant, $failed failed otherwise"
[ $broken -eq 0 ] && [ $failed -eq 0 ]
