#!/usr/bin/env bash
# usage: scripts/clock_report.sh [--quick-tree] DATABASE
# Clock-tree slew, insertion delay, skew and SRAM clock lead at the slow, fast
# and typical corners in the func and shift modes, each with its own SDC.
# --quick-tree first builds a scratch tree on a placed database.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
quick=0
if [ "${1:-}" = --quick-tree ]; then
    quick=1
    shift
fi
database=$(realpath "$1")
work=${CLOCK_WORK:-$root/build/own/clock}
func_sdc=$(realpath "${CLOCK_FUNC_SDC:-$root/flow/molding_tpd.sdc}")
shift_sdc=$(realpath "${CLOCK_SHIFT_SDC:-$root/flow/molding_tpd_shift.sdc}")
mkdir -p "$work"
cd "$root"
[ -f "$database" ] || { echo "FAIL clock report: no database $database"; exit 1; }

# the flow's setting would free the test ports in the func SDC
unset FLOW_FREE_TEST_PORTS

if [ $quick -eq 1 ]; then
    rm -f "$work/tree.odb"
    CLOCK_ODB=$database CLOCK_SDC=$func_sdc CLOCK_TREE_ODB=$work/tree.odb \
        timeout 1800 openroad -exit -no_init -threads 2 scripts/clock_report_tree.tcl >"$work/tree.log" 2>&1 ||
        { echo "FAIL clock report: scratch tree, see $work/tree.log"; exit 1; }
    echo "clock report: on a scratch tree built on $database"
    database=$work/tree.odb
fi

failed=0
for corner in slow fast typ; do
    for mode in func shift; do
        sdc=$func_sdc
        [ $mode = shift ] && sdc=$shift_sdc
        CLOCK_ODB=$database CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_SDC=$sdc CLOCK_PINS=$work/${corner}_$mode.pins \
            timeout 1800 openroad -exit -no_init -threads 2 scripts/clock_report.tcl >"$work/${corner}_$mode.log" 2>&1
        status=$?
        grep -E "^($corner $mode|FAIL)" "$work/${corner}_$mode.log"
        if [ $status -ne 0 ] || ! grep -q "^$corner $mode apb_pclk: insertion delay" "$work/${corner}_$mode.log"; then
            echo "FAIL clock report: $corner $mode exit $status, see $work/${corner}_$mode.log"
            failed=1
        fi
    done
done
echo "clock report: the sign-off bar is 150 ps of clock-pin slew at the typical corner"
exit $failed
