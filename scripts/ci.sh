#!/usr/bin/env bash
# Every landing: function checks of signoff on the RTL with coverage, the flow through
# placement with the constraint, floorplan and scan checks on its result.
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
    local output status
    output=$(signoff run signoff/molding_tpd.toml "$@" 2>&1)
    status=$?
    echo "$output"
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' <<<"$output"
}

step model python3 -m pytest -q tests/model
step lane tests/lane/run.sh
step lanes tests/lanes/run.sh
step function signoff_step --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step place make place
step floorplan make check-floorplan
step floorplan-test make check-floorplan-test
step early signoff_step --early "$results/3_place.odb" --out build/signoff/ci-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
