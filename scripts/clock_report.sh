#!/usr/bin/env bash
# usage: scripts/clock_report.sh [--quick-tree] DATABASE
# Clock-tree slew, insertion delay, skew and SRAM clock lead at the slow, fast
# and typical corners in the func and shift modes, each with its own SDC and
# one corner a session. --quick-tree first builds a scratch tree on a placed
# database. CLOCK_CORNERS narrows the corners. A routed database is timed with
# the parasitics that sign-off extracted from it at each corner: CLOCK_PARASITICS
# names that run's parasitics folder, CLOCK_SPEF one file for every corner.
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
corners=${CLOCK_CORNERS:-slow fast typ}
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

# sign-off parasitics
# Sign-off writes one SPEF for each corner into its run folder, extracted at
# that corner's RC. They serve only where the run's inputs list this database,
# since a folder left from an earlier layout would time the tree with stale
# wires. A routed database without them fails in the session.
parasitics=$(realpath -m "${CLOCK_PARASITICS:-$root/build/signoff/molding_tpd/parasitics}")
declare -A corner_names=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C [typ]=typ_1p20V_25C)
signed_off=no
if [ -z "${CLOCK_SPEF:-}" ] && [ $quick -eq 0 ]; then
    if [ ! -f "$parasitics/../report.json" ]; then
        spef_reason="no sign-off run at $(dirname "$parasitics")"
    elif python3 -c 'import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1])).get("inputs", {}).values())' \
        "$parasitics/../report.json" "$(sha256sum "$database" | cut -d' ' -f1)"; then
        signed_off=yes
    else
        spef_reason="the sign-off run at $(dirname "$parasitics") did not extract $database"
    fi
fi
spef_of() {
    if [ -n "${CLOCK_SPEF:-}" ]; then
        echo "$CLOCK_SPEF"
    elif [ $signed_off = yes ]; then
        echo "$parasitics/${corner_names[$1]}.spef"
    fi
}

# two sessions at a time, two threads each
session() {
    local corner=$1 mode=$2 sdc=$func_sdc spef
    [ "$mode" = shift ] && sdc=$shift_sdc
    spef=$(spef_of "$corner")
    rm -f "$work/${corner}_$mode".{log,pins}
    env CLOCK_ODB="$database" CLOCK_CORNER="$corner" CLOCK_MODE="$mode" CLOCK_SDC="$sdc" ${spef:+CLOCK_SPEF="$spef"} \
        ${spef_reason:+CLOCK_NO_SPEF="$spef_reason"} \
        CLOCK_PINS="$work/${corner}_$mode.pins" \
        timeout 1800 openroad -exit -no_init -threads 2 scripts/clock_report.tcl >"$work/${corner}_$mode.log" 2>&1
    echo $? >"$work/${corner}_$mode.status"
}
for corner in $corners; do
    session "$corner" func &
    session "$corner" shift &
    wait
done

failed=0
for corner in $corners; do
    for mode in func shift; do
        log=$work/${corner}_$mode.log
        status=$(cat "$work/${corner}_$mode.status" 2>/dev/null || echo none)
        grep -E "^($corner $mode|FAIL)" "$log"
        for clock in clk apb_pclk; do
            if ! grep -q "^$corner $mode $clock: least slew margin" "$log"; then
                echo "FAIL clock report: $corner $mode has no figures for $clock"
                failed=1
            fi
        done
        if [ "$status" != 0 ]; then
            echo "FAIL clock report: $corner $mode exit $status, see $log"
            failed=1
        fi
    done
done
echo "clock report: sign-off holds clock-pin slew to 150 ps at the typical corner and counts only register pins in its skew"
exit $failed
