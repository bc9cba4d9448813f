#!/usr/bin/env bash
# usage: flow/views/spef_compare.sh RESULTS VIEWS SIGNOFF_RUN OUT
# Times the routed database RESULTS/6_final.odb in func at each corner twice in
# one OpenROAD session, first on the SPEF view handed to the chip and then on the
# sign-off's extraction of the same database, and prints the slack of both.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$(realpath "$1")
views=$(realpath "$2")
signoff_run=$(realpath "$3")
out=$(realpath -m "$4")
database=$results/6_final.odb
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

# the functional constraints as the sign-off reads them; the speed grade sets
# CORE_PERIOD and SCAN_APB_BUDGET
unset FLOW_FREE_TEST_PORTS

# The views hold SPEF at maximum and minimum RC only, so the typical corner is
# timed on the maximum view against the sign-off's typical extraction.
declare -A view_spef=(
    [slow_1p08V_125C]=molding_tpd_max.spef
    [typ_1p20V_25C]=molding_tpd_max.spef
    [fast_1p32V_m40C]=molding_tpd_min.spef
)

fail() {
    echo "spef_compare: $*"
    exit 1
}

for file in "$database" "$views/SHA256SUMS" "$views/molding_tpd_max.spef" "$views/molding_tpd_min.spef" \
    "$signoff_run/report.json" "$signoff_run/layout/final.odb" \
    "$signoff_run"/parasitics/{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef; do
    [ -f "$file" ] || fail "no $file"
done

# one database for all three
digest=$(sha256sum "$database" | cut -d' ' -f1)
python3 - "$root" "$signoff_run/report.json" "$database" "$digest" <<'PY' || fail "$signoff_run did not judge $database"
import json, os, sys
root, report, database, digest = sys.argv[1:]
inputs = json.load(open(report))["inputs"]
sys.exit(not any(os.path.realpath(os.path.join(root, path)) == os.path.realpath(database) and found == digest
                 for path, found in inputs.items()))
PY
[ "$(sha256sum "$signoff_run/layout/final.odb" | cut -d' ' -f1)" = "$digest" ] ||
    fail "$signoff_run/layout/final.odb, which the sign-off extracted, is not $database"
[ "$(realpath "$views/work/6_final.odb" 2>/dev/null)" = "$(realpath "$database")" ] ||
    fail "$views was not written from $database"
echo "spef_compare: $database sha256 $digest, judged by $signoff_run"

# views' SPEF as written and recorded
(cd "$views" && grep -E ' molding_tpd_(max|min)\.spef$' SHA256SUMS | sha256sum --quiet -c --strict -) ||
    fail "the SPEF in $views do not match its SHA256SUMS"
[ "$(grep -cE ' molding_tpd_(max|min)\.spef$' "$views/SHA256SUMS")" = 2 ] ||
    fail "$views/SHA256SUMS does not list both SPEF"

# header SPEF KIND: the fields every SPEF must carry, and the undated views
header() {
    local spef=$1 kind=$2 head
    head=$(head -n 20 "$spef")
    for line in '*SPEF "ieee 1481-1999"' '*DESIGN "molding_tpd"' '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"' \
        '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' '*T_UNIT 1 NS' '*R_UNIT 1 OHM'; do
        grep -qxF "$line" <<<"$head" || fail "$spef has no line '$line'"
    done
    grep -qxE '\*C_UNIT [0-9.]+ PF' <<<"$head" || fail "$spef has no capacitance unit in pF"
    if [ "$kind" = views ]; then
        grep -qxF '*DATE ""' <<<"$head" || fail "$spef is dated"
    fi
    echo "spef_compare: $spef $(grep -m1 '^\*C_UNIT' <<<"$head")"
}
for corner in $corners; do
    header "$views/${view_spef[$corner]}" views
    header "$signoff_run/parasitics/$corner.spef" signoff
done

mkdir -p "$out/logs"
for corner in $corners; do
    rm -f "$out/$corner.tsv" "$out/logs/$corner.log" "$out/logs/$corner.failed"
done

# session CORNER: both extractions at one corner, on one thread
session() {
    local corner=$1 start=$SECONDS log=$out/logs/$1.log
    if env COMPARE_CORNER="$corner" COMPARE_RESULTS="$results" \
        COMPARE_VIEWS_SPEF="$views/${view_spef[$corner]}" \
        COMPARE_SIGNOFF_SPEF="$signoff_run/parasitics/$corner.spef" \
        COMPARE_FIGURES="$out/$corner.tsv" \
        openroad -exit -no_init -no_splash -threads 1 "$root/flow/views/spef_compare.tcl" >"$log" 2>&1 &&
        ! grep -q '^\[ERROR' "$log" && grep -qx 'spef_compare: done' "$log"; then
        echo "spef_compare: $corner $((SECONDS - start)) s"
    else
        echo "spef_compare: $corner FAILED, see $log"
        touch "$out/logs/$corner.failed"
    fi
}

# the three corners at once
begin=$SECONDS
for corner in $corners; do
    session "$corner" &
done
wait
if compgen -G "$out/logs/*.failed" >/dev/null; then
    exit 1
fi
echo "spef_compare: sessions done in $((SECONDS - begin)) s"

# table
python3 - "$out" $corners <<'PY' | tee "$out/table.txt"
import sys

out, corners = sys.argv[1], sys.argv[2:]
views = {"slow_1p08V_125C": "max", "typ_1p20V_25C": "max", "fast_1p32V_m40C": "min"}
counts = ["unannotated_drivers", "unannotated_loaded_drivers", "partially_annotated_drivers",
          "setup_failing", "hold_failing", "setup_endpoints", "hold_endpoints"]
slacks = ["setup_worst", "setup_total", "hold_worst", "hold_total"]
changes = ["setup_worst200", "setup_all", "hold_worst200", "hold_all"]


def fail(text):
    print(f"spef_compare: {text}")
    sys.exit(1)


figures = {}
for corner in corners:
    found = {}
    for line in open(f"{out}/{corner}.tsv"):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            fail(f"{corner}: unparsed line {line!r}")
        extraction, name, value = fields
        found.setdefault(extraction, {})[name] = value
    try:
        table = {}
        for extraction in ("views", "signoff"):
            for name in counts:
                table[extraction, name] = int(found[extraction][name])
            for name in slacks:
                table[extraction, name] = float(found[extraction][name])
        for name in changes:
            table["difference", name] = float(found["difference"][name])
            table["difference", name + "_pin"] = found["difference"][name + "_pin"]
    except (KeyError, ValueError) as error:
        fail(f"{corner}: figure missing or unparsed: {error}")
    for extraction in ("views", "signoff"):
        if table[extraction, "unannotated_loaded_drivers"] or table[extraction, "partially_annotated_drivers"]:
            fail(f"{corner}: the {extraction} SPEF leaves loaded nets unannotated")
    if table["views", "setup_endpoints"] != table["signoff", "setup_endpoints"]:
        fail(f"{corner}: the extractions constrain different endpoints")
    figures[corner] = table

print(f"{'corner':17} {'SPEF':4} {'setup views':>12} {'setup sign-off':>14} {'difference':>10}"
      f" {'hold views':>10} {'hold sign-off':>13} {'difference':>10}")
for corner, table in figures.items():
    setup = table["views", "setup_worst"], table["signoff", "setup_worst"]
    hold = table["views", "hold_worst"], table["signoff", "hold_worst"]
    print(f"{corner:17} {views[corner]:4} {setup[0]:12.6f} {setup[1]:14.6f} {setup[0] - setup[1]:+10.6f}"
          f" {hold[0]:10.6f} {hold[1]:13.6f} {hold[0] - hold[1]:+10.6f}")
print()
print(f"{'corner':17} {'extraction':10} {'setup TNS':>10} {'failing':>7} {'hold TNS':>10} {'failing':>7}"
      f" {'endpoints':>9} {'unannotated':>11}")
for corner, table in figures.items():
    for extraction in ("views", "signoff"):
        print(f"{corner:17} {extraction:10} {table[extraction, 'setup_total']:10.6f}"
              f" {table[extraction, 'setup_failing']:7d} {table[extraction, 'hold_total']:10.6f}"
              f" {table[extraction, 'hold_failing']:7d} {table[extraction, 'setup_endpoints']:9d}"
              f" {table[extraction, 'unannotated_drivers']:11d}")
print()
print("largest endpoint slack difference, views less sign-off, ns")
for corner, table in figures.items():
    for name in changes:
        print(f"{corner:17} {name:15} {table['difference', name]:+10.6f} {table['difference', name + '_pin']}")
PY
