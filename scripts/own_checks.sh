#!/usr/bin/env bash
# usage: scripts/own_checks.sh [--stage 6_final|3_place] [--self-test] RESULTS
# Runs the project's own checks on the database of RESULTS (6_final.odb and
# 6_final.gds by default). With --self-test it runs each check on a bad input
# instead, where it must fail. Logs go to build/own/logs.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
stage=6_final
self_test=0
while [ $# -gt 1 ]; do
    case $1 in
        --stage) stage=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) break ;;
    esac
done
results=$(realpath "$1")
cd "$root"
logs=$root/build/own/logs
mkdir -p "$logs"
database=$results/$stage.odb
passed=0
failed=0

# run NAME WANTED TEXT COMMAND...: WANTED is pass, or fail with TEXT in the output
run() {
    local name=$1 wanted=$2 text=$3
    shift 3
    local start=$SECONDS
    "$@" >"$logs/$name.log" 2>&1
    local status=$?
    sed 's/^/    /' "$logs/$name.log" | grep -v '^    $' | head -120
    local result=FAIL
    if [ "$wanted" = pass ] && [ $status -eq 0 ]; then
        result=ok
    elif [ "$wanted" = fail ] && [ $status -ne 0 ] && grep -q -- "$text" "$logs/$name.log"; then
        result=ok
    fi
    echo "$result $name (exit $status, $((SECONDS - start)) s)"
    if [ $result = ok ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

tree=
[ "$stage" = 3_place ] && tree=--quick-tree
layout=$results/6_final.gds
[ "$stage" = 3_place ] && layout=$database

if [ $self_test -eq 0 ]; then
    run scan_flush pass "" scripts/scan_flush.sh "$database"
    run xsim_rtl pass "" scripts/xsim.sh rtl
    run xsim_netlist pass "" scripts/xsim.sh "$database"
    run clock_report pass "" scripts/clock_report.sh $tree "$database"
    run topmetal2 pass "" "$PYTHON_EXE" scripts/check_topmetal2.py "$layout"
    run utilization pass "" env UTILIZATION_ODB="$database" openroad -exit -no_init -threads 2 scripts/check_utilization.tcl
else
    bad=$root/build/own/self_test
    mkdir -p "$bad"

    # scan: a flop skipped in chain 3, in the netlist and in the database
    env BREAK_ODB="$database" BREAK_OUT_ODB="$bad/broken_chain.odb" BREAK_NETLIST="$bad/broken_chain.v" \
        openroad -exit -no_init -threads 2 tests/scan/break_chain.tcl >"$logs/break_chain.log" 2>&1
    run scan_flush_broken_netlist fail "SCAN FLUSH FAIL" \
        env SCAN_WORK="$bad/scan" scripts/scan_flush.sh "$database" "$bad/broken_chain.v"
    run scan_flush_broken_database fail "chains hold" \
        env SCAN_WORK="$bad/scan" scripts/scan_flush.sh "$bad/broken_chain.odb"

    # reset: the dec_rows flop tied out of reset
    env CUT_ODB="$database" CUT_NETLIST="$bad/cut_reset.v" \
        openroad -exit -no_init -threads 2 tests/xsim/cut_reset.tcl >"$logs/cut_reset.log" 2>&1
    run xsim_cut_reset fail "dec_rows unknown" env XSIM_WORK="$bad/xsim" scripts/xsim.sh "$bad/cut_reset.v"

    # clock: a clock-path slew limit of 20 ps in both modes
    for mode in func shift; do
        sdc=flow/molding_tpd.sdc
        [ $mode = shift ] && sdc=flow/molding_tpd_shift.sdc
        { cat $sdc; echo 'set_max_transition 0.020 -clock_path [all_clocks]'; } >"$bad/$mode.sdc"
    done
    run clock_report_limit fail "over the 20 ps limit" \
        env CLOCK_WORK="$bad/clock" CLOCK_FUNC_SDC="$bad/func.sdc" CLOCK_SHIFT_SDC="$bad/shift.sdc" \
        scripts/clock_report.sh $tree "$database"

    # TopMetal2: two wide lines 3 um apart added to the layout
    "$PYTHON_EXE" tests/topmetal2/add_topmetal2.py "$layout" "$bad/topmetal2.gds" >"$logs/add_topmetal2.log" 2>&1
    run topmetal2_added fail "edge pairs under 5.0 um" "$PYTHON_EXE" scripts/check_topmetal2.py "$bad/topmetal2.gds"

    # utilization: the SRAMs removed
    env REMOVE_ODB="$database" REMOVE_OUT_ODB="$bad/no_srams.odb" \
        openroad -exit -no_init -threads 2 tests/utilization/remove_srams.tcl >"$logs/remove_srams.log" 2>&1
    run utilization_no_srams fail "is under" \
        env UTILIZATION_ODB="$bad/no_srams.odb" openroad -exit -no_init -threads 2 scripts/check_utilization.tcl
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
