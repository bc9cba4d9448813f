#!/usr/bin/env bash
# Every landing: function checks of signoff on the RTL with coverage, the flow through
# placement with the constraint, floorplan and scan checks on its result, the
# speed grade's lock, design and bench checks with its equivalence proof, ECO 3's
# lock, design and bench checks, the low-power stepping's lock and design
# checks, the four-lane derivative's lock, design and bench checks, the
# four-lane speed grade's lock, design and bench checks with the speed grade's
# equivalence proof on its decode, the port fault tests on the base, the speed
# grade, ECO 3 and the four-lane speed grade, and the spare check's self test.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/molding_tpd/base
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "   FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
        tail -25 "$logs/$name.log" | sed 's/^/   | /'
    fi
}

# signoff's verdict line must be there and not FAIL or ERROR
signoff_step() {
    local configuration=signoff/molding_tpd.toml output status
    if [ "$1" = --speed-grade ]; then
        configuration=signoff/molding_tpd_175.toml
        shift
    elif [ "$1" = --stop-switch ]; then
        configuration=eco/stop_switch/molding_tpd_stop_switch.toml
        shift
    elif [ "$1" = --low-power ]; then
        configuration=low_power/molding_tpd_low_power.toml
        shift
    elif [ "$1" = --four-lane ]; then
        configuration=four_lane/molding_tpd_four_lane.toml
        shift
    elif [ "$1" = --four-lane-175 ]; then
        configuration=four_lane_175/molding_tpd_four_lane_175.toml
        shift
    fi
    output=$(signoff run "$configuration" "$@" 2>&1)
    status=$?
    echo "$output"
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' <<<"$output"
}

# the speed grade's and ECO 3's benches run beside the base's checks and
# flow, and their results are collected as steps at the end
background_step() {
    local name=$1
    shift
    ( "$@" >"$logs/$name.log" 2>&1; echo $? >"$logs/$name.status" ) &
}

collect_step() {
    local name=$1
    while [ ! -f "$logs/$name.status" ] && [ -n "$(jobs -r)" ]; do
        wait -n
    done
    echo "== $name: collected"
    if [ "$(cat "$logs/$name.status" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        echo "   passed"
    else
        failed=$((failed + 1))
        echo "   FAILED, last lines of $logs/$name.log:"
        tail -25 "$logs/$name.log" | sed 's/^/   | /'
    fi
}

rm -f "$logs/speed-grade-function.status" "$logs/stop-switch-function.status" "$logs/four-lane-function.status" \
    "$logs/four-lane-175-function.status"
step speed-grade-sources speed_grade/revision.sh build/revisions/speed_grade
background_step speed-grade-function signoff_step --speed-grade --only lock,design,bench --out build/signoff/ci-speed-grade
step stop-switch-sources eco/stop_switch/revision.sh build/revisions/stop_switch
background_step stop-switch-function signoff_step --stop-switch --only lock,design,bench --out build/signoff/ci-stop-switch
step low-power-sources low_power/revision.sh build/revisions/low_power
step low-power-function signoff_step --low-power --only lock,design --out build/signoff/ci-low-power
step four-lane-sources four_lane/revision.sh build/revisions/four_lane
background_step four-lane-function signoff_step --four-lane --only lock,design,bench --out build/signoff/ci-four-lane
step four-lane-175-sources four_lane_175/revision.sh build/revisions/four_lane_175
background_step four-lane-175-function signoff_step --four-lane-175 --only lock,design,bench --out build/signoff/ci-four-lane-175
step model python3 -m pytest -q tests/model
step lane tests/lane/run.sh
step lanes tests/lanes/run.sh
step faults env FAULTS_WORK=build/faults/base tests/faults/run.sh
step faults-speed-grade env FAULTS_WORK=build/faults/speed_grade tests/faults/run.sh build/revisions/speed_grade
step faults-stop-switch env FAULTS_WORK=build/faults/stop_switch tests/faults/run.sh build/revisions/stop_switch
step faults-four-lane-175 env FAULTS_WORK=build/faults/four_lane_175 tests/faults/run.sh build/revisions/four_lane_175
step spares-check tests/spares/run.sh
step function signoff_step --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step place make place
step floorplan make check-floorplan
step floorplan-test make check-floorplan-test
step early signoff_step --early "$results/3_place.odb" --out build/signoff/ci-early
step speed-grade-proof tests/speed_grade/run.sh
step four-lane-175-proof tests/speed_grade/run.sh four_lane_175/revision.sh
collect_step speed-grade-function
collect_step stop-switch-function
collect_step four-lane-function
collect_step four-lane-175-function

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
