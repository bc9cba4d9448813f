#!/usr/bin/env bash
# usage: tests/faults/run.sh [SOURCES_FOLDER] [LANES]
# Runs from the repository root on the sources of SOURCES_FOLDER (default the checkout), a folder with rtl/ and
# design.json as the revision scripts write it. LANES defaults to the top's own parameter. Work files go to
# $FAULTS_WORK (default build/faults).
set -uo pipefail
cd "$(dirname "$0")/../.."

sources=${1:-.}
lanes=${2:-}
work=${FAULTS_WORK:-build/faults}
seconds=${FAULTS_SECONDS:-300}
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
tests=(slot_ready status_busy reset_snapshot)
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
verdict() {
    local status=$1
    local name=$2
    local detail=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name: $detail"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $detail"
    fi
}

not_run() {
    local name
    for name in "${tests[@]}"; do
        verdict 1 "$name" "not run, $1"
    done
    echo "$passed passed, $failed failed"
    exit 1
}

# tools and kit models
missing=
for tool in verilator make python3 timeout prlimit; do
    command -v "$tool" >/dev/null || missing="$missing $tool"
done
models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for file in "${models[@]}" "${cells[@]}"; do
    [ -f "$file" ] || missing="$missing $file"
done
[ -z "$missing" ] || not_run "missing:$missing"

# The design JSON names its files from the repository root. A file outside the folder, as in a folder copied
# elsewhere, is taken from the folder's rtl/ by its name.
settings=$(python3 - "$sources" <<'PYTHON'
import json
import os
import re
import sys

folder = sys.argv[1]
design = json.load(open(os.path.join(folder, "design.json")))
inside = os.path.realpath(folder) + os.sep
for name in design["files"]:
    path = name
    if not os.path.realpath(path).startswith(inside):
        path = os.path.join(folder, "rtl", os.path.basename(name))
    if not os.path.isfile(path):
        sys.exit(f"{name} not found in {folder}")
    print("file", path)
    if re.search(r"^\s*module\s+" + design["top"] + r"\b", open(path).read(), re.M):
        print("top", path)
periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
print("clk", periods["clk"])
print("apb", periods["apb_pclk"])
PYTHON
) || not_run "no file list and clock periods from $sources/design.json"
files=($(awk '$1 == "file" { print $2 }' <<<"$settings"))
top=$(awk '$1 == "top" { print $2 }' <<<"$settings")
clock=$(awk '$1 == "clk" { print $2 }' <<<"$settings")
apb=$(awk '$1 == "apb" { print $2 }' <<<"$settings")

# lane count from the top's parameter unless given
if [ -z "$lanes" ] && [ -n "$top" ]; then
    lanes=$(grep -oE '^\s*parameter +int +LANES *= *[0-9]+' "$top" | grep -oE '[0-9]+$')
fi
[[ "$lanes" =~ ^[0-9]+$ ]] || not_run "no lane count given, and no single 'parameter int LANES = N' in '$top'"
echo "sources $sources, ${#files[@]} files, clk $clock ns, apb_pclk $apb ns, $lanes lanes"

# built as tests/lanes builds the top-level bench, without optimisation
if ! timeout 1200 verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL \
        --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module faults_tb --Mdir "$work/bench" -o bench \
        "${models[@]}" -v "${cells[0]}" -v "${cells[1]}" "${files[@]}" tests/faults/faults_tb.sv \
        >"$work/build.log" 2>&1; then
    not_run "the bench does not build, see $work/build.log"
fi

# the three runs side by side, one core each
for name in "${tests[@]}"; do
    timeout "$seconds" prlimit --stack=1000000000 "$work/bench/bench" +verilator+seed+1 +test="$name" \
        +clk_ns="$clock" +apb_ns="$apb" +lanes="$lanes" ${FAULTS_PLUSARGS:-} >"$work/$name.log" 2>&1 &
    echo $! >"$work/$name.pid"
done
for name in "${tests[@]}"; do
    wait "$(cat "$work/$name.pid")"
    echo $? >"$work/$name.status"
done

for name in "${tests[@]}"; do
    log=$work/$name.log
    status=$(cat "$work/$name.status")
    line=$(grep -E "^(PASS|FAIL) $name:" "$log" | tail -1)
    if [ "$status" -eq 124 ]; then
        verdict 1 "$name" "timed out after $seconds s, see $log"
    elif [ "$status" -ne 0 ] || [ -z "$line" ]; then
        verdict 1 "$name" "exit $status without a verdict, see $log"
    else
        [[ "$line" == "PASS $name:"* ]] && ! grep -qE '^MISSED| ERROR ' "$log"
        verdict $? "$name" "${line#* $name: }"
    fi
    [[ "$line" == "PASS $name:"* ]] || grep -E '^(MISSED|NOTE) ' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
