#!/usr/bin/env bash
# usage: tests/lanes/run.sh [RTL_FOLDER]
# Runs from the repository root on the RTL in RTL_FOLDER (default rtl), with the
# file list of design.json. Work files go to $LANES_WORK (default build/lanes).
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
work=${LANES_WORK:-build/lanes}
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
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

# tools and kit models
missing=
for tool in yosys verilator make python3 timeout prlimit; do
    command -v "$tool" >/dev/null || missing="$missing $tool"
done
models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib")
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for file in "${models[@]}" "${libraries[@]}" "${cells[@]}"; do
    [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
    verdict 1 tools "missing:$missing"
    echo "$passed passed, $failed failed"
    exit 1
fi

# design files from design.json, taken from the RTL folder
files=()
for name in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    files+=("$rtl/$(basename "$name")")
done
top_file=$rtl/molding_tpd.sv

# The message of the RTL's lane count check, with its format specifiers as wildcards.
message=$(grep -o '\$fatal *( *[0-9]*, *"[^"]*"' "$top_file" | head -1 | sed -E 's/^[^"]*"//; s/"$//')
pattern=$(sed -E 's/[][\.*^$+?(){}|/]/\\&/g; s/%[0-9]*[a-zA-Z]/.*/g' <<<"$message")

# a copy of the top whose LANES defaults to the given count, since the bench
# instantiates the design without overrides
top_with_lanes() {
    local lanes=$1
    local folder=$work/lanes$lanes
    mkdir -p "$folder"
    sed -E "s/(parameter +int +LANES *= *)[0-9]+/\1$lanes/" "$top_file" >"$folder/molding_tpd.sv"
    [ "$(grep -cE "parameter +int +LANES *= *$lanes\b" "$folder/molding_tpd.sv")" -eq 1 ]
}

# each with the files of design.json, the generated top in place of the RTL's
sources_with_lanes() {
    local lanes=$1
    local file
    for file in "${files[@]}"; do
        if [ "$file" = "$top_file" ]; then
            echo "$work/lanes$lanes/molding_tpd.sv"
        else
            echo "$file"
        fi
    done
}

# synthesis front end as the flow runs it, with the top parameter set
elaborate_yosys() {
    local lanes=$1
    local script="read_liberty -lib ${libraries[0]}; read_liberty -lib ${libraries[1]}; read_liberty -lib ${libraries[2]};"
    script="$script read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top molding_tpd"
    script="$script -G LANES=$lanes ${files[*]}; hierarchy -check -top molding_tpd"
    timeout 600 yosys -q -l "$work/yosys_lanes$lanes.log" -p "$script" >/dev/null 2>&1
}

# The bench is built with the sign-off's Verilator options, so warnings stop
# nothing. It is compiled without optimisation, which takes a sixth of the
# time, and the one run still lasts only seconds.
build_bench() {
    local lanes=$1
    shift
    timeout 1200 verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL --x-initial unique --x-assign unique \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module molding_tpd_tb --Mdir "$work/bench_lanes$lanes" -o bench \
        "${models[@]}" -v "${cells[0]}" -v "${cells[1]}" \
        $(sources_with_lanes "$lanes") tb/tpd_reference.sv tb/molding_tpd_tb.sv "$@" \
        >"$work/bench_lanes$lanes.build.log" 2>&1
}

stops_with_message() {
    local status=$1
    local log=$2
    [ "$status" -ne 0 ] && [ -n "$message" ] && grep -qE "$pattern" "$log"
}

# three lanes: both tools stop at elaboration on the RTL's own check
if [ -z "$message" ]; then
    verdict 1 yosys-lanes3 "no \$fatal message found in $top_file"
    verdict 1 verilator-lanes3 "no \$fatal message found in $top_file"
else
    elaborate_yosys 3
    status=$?
    stops_with_message $status "$work/yosys_lanes3.log"
    verdict $? yosys-lanes3 "exit $status, looked for \"$message\" in $work/yosys_lanes3.log"

    if top_with_lanes 3; then
        build_bench 3
        status=$?
        stops_with_message $status "$work/bench_lanes3.build.log"
        verdict $? verilator-lanes3 "exit $status, looked for \"$message\" in $work/bench_lanes3.build.log"
    else
        verdict 1 verilator-lanes3 "no line 'parameter int LANES = N' in $top_file"
    fi
fi

# four lanes: elaborates in Yosys, and the bench's workload run passes
elaborate_yosys 4
status=$?
verdict $status yosys-lanes4 "exit $status, see $work/yosys_lanes4.log"

if ! top_with_lanes 4; then
    verdict 1 bench-lanes4 "no line 'parameter int LANES = N' in $top_file"
elif ! build_bench 4; then
    verdict 1 bench-lanes4 "the bench does not build, see $work/bench_lanes4.build.log"
else
    log=$work/bench_lanes4.workload.log
    timeout 600 prlimit --stack=1000000000 "$work/bench_lanes4/bench" +verilator+seed+1 +test=workload +period_ns=7.3 \
        >"$log" 2>&1
    status=$?
    last=$(grep -vE '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1)
    if grep -q 'BENCH FAIL' "$log"; then
        last=$(grep -m 1 'ERROR' "$log" || echo 'BENCH FAIL')
    fi
    ! grep -q 'BENCH FAIL' "$log" && [ "$last" = "BENCH PASS" ]
    verdict $? bench-lanes4 "+test=workload exit $status, \"$last\", see $log"
    grep '^FIGURE' "$log"
    grep -qx 'FIGURE lanes 4' "$log"
    verdict $? figure-lanes4 "$(grep '^FIGURE lanes' "$log" || echo 'no FIGURE lanes line')"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
