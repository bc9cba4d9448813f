#!/usr/bin/env bash
set -uo pipefail

# The revision script (the derivative's by default) writes the sources, and its
# folder names the build folder, so that each revision keeps its own.
revision_script=${1:-four_lane/revision.sh}
here=tests/mutants_four_lane
build=$(realpath -m "${MUTANT_BUILD:-build/mutants_$(basename "$(dirname "$revision_script")")}")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
passed=0
failed=0

verdict() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "$2: $([ "$1" -eq 0 ] && echo pass || echo FAIL)"
}

# The four-lane sources as the revision writes them. The harnesses of the
# earlier folders read rtl/ and tests/ below the folder they run in, so the
# revision's folder gets links to them.
revision=$build/revision
if ! "$revision_script" "$revision" > "$build/revision.log" 2>&1; then
    tail -5 "$build/revision.log"
    echo "0 passed, 1 failed"
    exit 1
fi
ln -s "$PWD/tests/mutants" "$revision/tests/mutants"
ln -s "$PWD/tests/mutants_two_lane" "$revision/tests/mutants_two_lane"

in_revision() {
    (cd "$revision" && "$@")
}

# a proof from an earlier folder on the revision's units, which must give the
# expected verdict, within the seconds given or prove.sh's default
prove() {
    local folder=$1
    local check=$2
    local expected=$3
    local seconds=${4:-900}
    local log=$build/prove_$check.log
    in_revision env MUTANT_BUILD="$build/$folder" PROOF_SECONDS=$seconds tests/$folder/prove.sh "$check" > "$log" 2>&1
    if [ "$expected" = PROVED ]; then
        grep -q ": PROVED" "$log"
        verdict $? "$(tail -1 "$log")"
    elif grep -q ": FAILED" "$log"; then
        verdict 0 "proof rejects $check"
    else
        verdict 1 "proof rejects $check ($(tail -1 "$log"))"
    fi
}

# decode_take_second (survivor 3): the two-lane proof's four parts, each on a
# bad input first
for check in decode_take_first decode_take_second_crowded decode_take_listed_unlisted decode_take_listed_crowded \
        emit_error_unused_unlisted receive_spacing_seventeen; do
    prove mutants_two_lane $check FAILED
done

# The induction of decode_take_listed took 340 s on the derivative's decode
# and 353 to 563 s on the four-lane speed grade's, whose registered syndrome
# adds six latches, and once ran out of the default's 450 s. It gets twice that.
for check in decode_take_second decode_take_listed emit_error_unused receive_spacing; do
    seconds=900
    [ $check = decode_take_listed ] && seconds=1800
    prove mutants_two_lane $check PROVED $seconds
done

# the list properties that decode_take_listed assumes, over the revision's lane bench
in_revision env RTL_DIR=rtl BUILD_DIR="$build/invariants/real" tests/mutants/lane_invariants.sh \
    > "$build/invariants_real.log" 2>&1
verdict $? "lane invariants on the revision ($(tail -1 "$build/invariants_real.log"))"
for mutant in receive_column_lane buffer_decode_bank; do
    in_revision python3 tests/mutants/mutate.py $mutant "$build/$mutant" > /dev/null
    in_revision env RTL_DIR="$build/$mutant/rtl" BUILD_DIR="$build/invariants/$mutant" tests/mutants/lane_invariants.sh \
        > "$build/invariants_$mutant.log" 2>&1
    summary=$(tail -1 "$build/invariants_$mutant.log")
    grep -q '^5 runs, [1-9][0-9]* broke an invariant' <<< "$summary"
    verdict $? "lane invariants reject $mutant ($summary)"
done

# demapper_hold_first (survivor 90)
prove mutants demapper_drop_step FAILED
prove mutants demapper_hold_first PROVED

# Survivor 18 holds out_unsettled of lane 2 low. The revision's lane test
# checks every pulse, so it passes on the revision and fails on the mutant.
in_revision env RTL_DIR=rtl BUILD_DIR="$build/lane/real" tests/lane/run.sh > "$build/lane_real.log" 2>&1
verdict $? "lane test on the revision ($(tail -1 "$build/lane_real.log"))"
python3 $here/mutate.py chase_unsettled_capture "$build/chase_unsettled_capture" --rtl "$revision/rtl" > /dev/null
in_revision env RTL_DIR="$build/chase_unsettled_capture/rtl" BUILD_DIR="$build/lane/chase_unsettled_capture" \
    tests/lane/run.sh > "$build/lane_chase_unsettled_capture.log" 2>&1
status=$?
summary=$(tail -1 "$build/lane_chase_unsettled_capture.log")
caught=$(grep -l ' [1-9][0-9]* out_unsettled errors$' "$build"/lane/chase_unsettled_capture/*.log | wc -l)
[ $status -ne 0 ] && [ "$caught" -eq 5 ]
verdict $? "lane test catches chase_unsettled_capture ($summary, $caught runs with out_unsettled errors)"

# The top-level test sends one frame for each lane whose early stop depends on
# that lane alone. It passes on the revision, and each lane's mutant fails on
# that lane's frame.
mkdir -p "$build/top"
period=$(python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' \
    "$revision/design.json")
modules=$(python3 -c 'import json, os, sys; print(" ".join(os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))' \
    "$revision/design.json")
top_test() {
    local name=$1
    local rtl=$2
    local sources=""
    for module in $modules; do
        sources="$sources $rtl/$module"
    done
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
        --top-module unsettled_lanes_tb --Mdir "$build/top/$name" -o bench \
        $sources "$revision/tb/tpd_reference.sv" $here/unsettled_lanes_tb.sv \
        -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x{32,48}_c2_bm_bist.v \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/top_$name.build.log" 2>&1 \
        || { echo "no bench built"; return; }
    "$build/top/$name/bench" +verilator+quiet +period_ns=$period 2>&1 | grep -v 'Verilog \$finish' > "$build/top_$name.log"
    grep -E 'ERROR|BENCH' "$build/top_$name.log" | head -2 | tr '\n' ' ' | sed 's/ *$//'
}

summary=$(top_test real "$revision/rtl")
grep -q '^BENCH PASS$' <<< "$summary" && ! grep -q 'ERROR' "$build/top_real.log"
verdict $? "top-level test on the revision ($summary)"
for lane in 0 1 2 3; do
    python3 $here/mutate.py unsettled_lane$lane "$build/unsettled_lane$lane" --rtl "$revision/rtl" > /dev/null
    summary=$(top_test unsettled_lane$lane "$build/unsettled_lane$lane/rtl")
    grep -q "ERROR the frame for lane $lane " <<< "$summary" && grep -q 'BENCH FAIL' <<< "$summary"
    verdict $? "top-level test catches unsettled_lane$lane ($summary)"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
