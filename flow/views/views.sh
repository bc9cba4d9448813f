#!/usr/bin/env bash
# usage: flow/views/views.sh RESULTS OUT [SIGNOFF_RUN]
# Writes the hand-off views of the routed database RESULTS/6_final.odb into OUT:
# GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist,
# SPEF at maximum and minimum RC and the SDC of each mode. The parasitics are
# extracted here, or taken from the folder of a sign-off run of the same
# database. VIEWS_JOBS OpenROAD sessions run at once (2 by default), each on
# one thread. The functional constraints read CORE_PERIOD and SCAN_APB_BUDGET
# from the environment as the flow does, and the views are checked against the
# clocks of VIEWS_DESIGN, the revision's design JSON (design.json by default).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$(realpath "$1")
out=$(realpath -m "$2")
signoff_run=${3:+$(realpath "$3")}
jobs=${VIEWS_JOBS:-2}
design=$(realpath -m "${VIEWS_DESIGN:-$root/design.json}")
work=$out/work
logs=$out/logs
database=$results/6_final.odb
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift"

# the sign-off modes hold test_mode and scan_en, the flow's setting frees them
unset FLOW_FREE_TEST_PORTS

for file in "$database" "$results/6_final.gds" "$design"; do
    [ -f "$file" ] || { echo "views: no $file"; exit 1; }
done

# parasitics of the sign-off only when it judged this very database
if [ -n "$signoff_run" ]; then
    wanted=$(sha256sum "$database" | cut -d' ' -f1)
    python3 - "$signoff_run/report.json" "$wanted" <<'PY' || { echo "views: $signoff_run did not judge $database"; exit 1; }
import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
sys.exit(not any(path.endswith(".odb") and digest == sys.argv[2] for path, digest in inputs.items()))
PY
    export VIEWS_PARASITICS=$signoff_run/parasitics VIEWS_EXTRACT=0
else
    export VIEWS_PARASITICS=$work/parasitics VIEWS_EXTRACT=1
fi
rm -rf "$out"
mkdir -p "$work/parasitics" "$logs"
ln -s "$database" "$work/6_final.odb"
export VIEWS_RESULTS=$results VIEWS_OUT=$out VIEWS_WORK=$work

# session NAME SCRIPT [VARIABLE=VALUE...]: one OpenROAD session, its log and its result
session() {
    local name=$1 script=$2 start=$SECONDS
    shift 2
    if env "$@" openroad -exit -no_init -no_splash -threads 1 "$root/flow/views/$script" >"$logs/$name.log" 2>&1 &&
        ! grep -q '^\[ERROR' "$logs/$name.log"; then
        echo "views: $name $((SECONDS - start)) s"
    else
        echo "views: $name FAILED, see $logs/$name.log"
        touch "$logs/$name.failed"
    fi
}

# start NAME SCRIPT [VARIABLE=VALUE...]: a session in the background, at most $jobs at once
start() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    session "$@" &
}

finish() {
    wait
    if compgen -G "$logs/*.failed" >/dev/null; then
        exit 1
    fi
}

begin=$SECONDS

# abstract, netlist and extraction
session layout layout.tcl
finish

# no dates in the written files
sed '1,10s/^\*DATE .*/*DATE ""/' "$VIEWS_PARASITICS/slow_1p08V_125C.spef" >"$out/molding_tpd_max.spef"
sed '1,10s/^\*DATE .*/*DATE ""/' "$VIEWS_PARASITICS/fast_1p32V_m40C.spef" >"$out/molding_tpd_min.spef"
gzip -9n <"$work/molding_tpd.v" >"$out/molding_tpd.v.gz"
python3 "$root/flow/views/gds_dates.py" "$results/6_final.gds" "$out/molding_tpd.gds" >"$logs/gds.log"

# Liberty, each corner in a session of its own, and the mode constraints
for corner in $corners; do
    start "liberty_$corner" liberty.tcl VIEWS_CORNER="$corner"
done
for mode in $modes; do
    start "sdc_$mode" mode.tcl VIEWS_MODE="$mode"
done
finish
echo "views: written in $((SECONDS - begin)) s"

python3 "$root/flow/views/check_views.py" --design "$design" "$out" | tee "$logs/check_views.log"
(cd "$out" && sha256sum molding_tpd* >SHA256SUMS)
