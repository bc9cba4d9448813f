#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/metal_eco
work=build/metal_eco_test
source_start=${METAL_ECO_TEST_START:-build/flow/results/ihp-sg13g2/molding_tpd/eco}
results=$work/results/ihp-sg13g2/molding_tpd
logs=$work/logs/ihp-sg13g2/molding_tpd
technology=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
rm -rf "$work"
mkdir -p "$results/eco" "$work/defs"

passed=0
failed=0
verdict() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2: $3"
    else
        failed=$((failed + 1))
        echo "FAIL $2: $3"
    fi
}

for file in 6_final.odb 6_final.def 6_final.sdc; do
    if [ ! -f "$source_start/$file" ]; then
        verdict 1 start "no $source_start/$file"
        echo "$passed passed, $failed failed"
        exit 1
    fi
    cp "$source_start/$file" "$results/eco/"
done
start_def=$results/eco/6_final.def

# the comparison on copies of the start's DEF with one fault each
if ! python3 $here/edit_def.py "$start_def" "$work/defs" >"$work/defs/edit_def.log" 2>&1; then
    verdict 1 copies "edit_def.py failed, see $work/defs/edit_def.log"
else
    : >"$work/defs/same.nets"
    for case in same:0:PASS rerouted:0:PASS renamed:0:PASS held:1:FAIL renamed_unlisted:1:FAIL \
            metal5:1:FAIL cell:1:FAIL unread:2:ERROR; do
        IFS=: read -r name wanted word <<<"$case"
        final=$work/defs/$name.def
        [ -f "$final" ] || final=$start_def
        python3 flow/metal_eco/compare.py "$start_def" "$final" "$work/defs/$name.nets" \
            --lef "$technology" >"$work/defs/$name.log" 2>&1
        status=$?
        if [ "$status" -eq "$wanted" ] && grep -q "^$word" "$work/defs/$name.log"; then
            verdict 0 "compare $name" "exit $status, $(grep -m1 -E '^(FAIL|ERROR|PASS)' "$work/defs/$name.log")"
        else
            verdict 1 "compare $name" "exit $status (wanted $wanted), see $work/defs/$name.log"
        fi
    done
fi

# the stage on five real edits, end to end
began=$SECONDS
FLOW_WORK=$work flow/metal_eco/run.sh trial eco $here/edits.tcl >"$work/trial.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q "^wiring changed     11 nets: 10 changed and 1 removed, 0 held$" "$work/trial.log" \
        && grep -q "^spliced wiring     10 of 10 changed nets as in the scratch route$" "$work/trial.log" \
        && grep -q "^routing violations 0 after the scratch route, 0 in" "$work/trial.log"; then
    verdict 0 stage "11 nets with changed wiring, none held, $((SECONDS - began)) s"
else
    verdict 1 stage "exit $status, see $work/trial.log"
fi

# edits a metal-only change may not make
stage_fails() {
    local name=$1 edits=$2 message=$3
    local log=$logs/$name/6_0_metal_eco_edit.log
    FLOW_WORK=$work flow/metal_eco/run.sh "$name" eco "$edits" >"$work/$name.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] && grep -q "$message" "$log"; then
        verdict 0 "$name" "stopped with $(grep -o "$message" "$log" | head -1)"
    else
        verdict 1 "$name" "exit $status, see $work/$name.log"
    fi
}
stage_fails moved $here/moved.tcl "FLW-0808"
stage_fails floating $here/floating.tcl "FLW-0811"

# the splice's checks on a scratch route with a short and with an antenna
splice_fails() {
    local name=$1 message=$2
    mkdir -p "$results/$name" "$work/objects/ihp-sg13g2/molding_tpd/$name"
    for file in 6_0_metal_eco.odb 6_0_routed.sdc 6_0_metal_eco_nets.txt; do
        cp "$results/trial/$file" "$results/$name/"
    done
    python3 $here/edit_scratch.py "$work/objects/ihp-sg13g2/molding_tpd/trial/6_0_metal_eco_scratch.def" \
        "$start_def" _01172_ "$name" "$work/objects/ihp-sg13g2/molding_tpd/$name/6_0_metal_eco_scratch.def" \
        >"$work/$name.log" 2>&1
    make -j 1 --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$PWD/flow/config.mk" \
        WORK_HOME="$PWD/$work" NUM_CORES=4 FLOW_VARIANT="$name" run \
        RUN_SCRIPT="$PWD/flow/metal_eco/splice.tcl" RUN_LOG_NAME_STEM=6_0_metal_eco_splice >>"$work/$name.log" 2>&1
    if grep -q "$message" "$logs/$name/6_0_metal_eco_splice.log" && [ ! -f "$results/$name/6_1_fill.odb" ]; then
        verdict 0 "splice $name" "$(grep -o "$message.*" "$logs/$name/6_0_metal_eco_splice.log" | head -1)"
    else
        verdict 1 "splice $name" "see $logs/$name/6_0_metal_eco_splice.log"
    fi
}
if [ -f "$work/objects/ihp-sg13g2/molding_tpd/trial/6_0_metal_eco_scratch.def" ]; then
    splice_fails short "FLW-0838"
    splice_fails antenna "FLW-0837"

    # the final wiring against a scratch route that differs from it
    python3 flow/metal_eco/compare.py "$start_def" "$results/trial/6_final.def" "$results/trial/6_0_metal_eco_nets.txt" \
        --lef "$technology" --scratch "$work/objects/ihp-sg13g2/molding_tpd/short/6_0_metal_eco_scratch.def" \
        >"$work/defs/scratch.log" 2>&1
    status=$?
    if [ "$status" -eq 1 ] && grep -q "^FAIL wiring differs from the scratch route: _01172_$" "$work/defs/scratch.log"; then
        verdict 0 "compare scratch" "exit $status, $(grep -m1 '^FAIL' "$work/defs/scratch.log")"
    else
        verdict 1 "compare scratch" "exit $status, see $work/defs/scratch.log"
    fi
else
    verdict 1 splice "no scratch route from the stage run"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
