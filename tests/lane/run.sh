#!/usr/bin/env bash
# builds and runs the Chase lane bench from the repository root
set -euo pipefail

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/lane/bench}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tpd_chase_lane_tb --Mdir "$build" -o lane_bench \
    "$rtl/tpd_clock_gate.sv" \
    "$rtl/tpd_lane_receive.sv" \
    "$rtl/tpd_lane_buffer.sv" \
    "$rtl/tpd_lane_decode.sv" \
    "$rtl/tpd_lane_emit.sv" \
    "$rtl/tpd_chase_lane.sv" \
    tests/lane/tpd_chase_lane_tb.sv \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

# The simulator's own $finish note is dropped so that the verdict is the last line.
# A run that stops early, on an assertion for example, counts as one failure.
"$build/lane_bench" +verilator+quiet 2>&1 | grep -v 'Verilog \$finish' | tee "$build/run.log" || true
verdict=$(tail -1 "$build/run.log")
if ! grep -q '^[0-9]* passed, [0-9]* failed$' <<< "$verdict"; then
    echo "0 passed, 1 failed"
    exit 1
fi
grep -q ' 0 failed$' <<< "$verdict"
