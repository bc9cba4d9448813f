#!/usr/bin/env bash
# usage: tests/spares/run.sh
# The spare check on a small layout that tests/spares/build_fabric.tcl
# writes: it passes on the final database with two spares in use and on the
# placed one against itself, and fails on each fault that tests/spares/fault.tcl
# puts into a copy of the final one, on a missing database, a time-out and a
# cut dump.
# Work goes to SPARES_TEST_WORK (build/own/spares_test by default).
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(realpath -m "${SPARES_TEST_WORK:-build/own/spares_test}")
mkdir -p "$work"
python=${PYTHON_EXE:-python3}
openroad="openroad -exit -no_init -threads 2"
passed=0
failed=0

# expect NAME WANTED TEXT COMMAND...: WANTED is pass or fail, with TEXT (a grep pattern) in the report
expect() {
    local name=$1 wanted=$2 text=$3
    shift 3
    "$@" >"$work/$name.log" 2>&1
    local status=$?
    local outcome=fail
    [ $status -eq 0 ] && outcome=pass
    if [ "$outcome" = "$wanted" ] && grep -q -- "$text" "$work/$name.log"; then
        echo "ok   $name: $(grep -m1 -o -- "$text" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, see $work/$name.log)"
        failed=$((failed + 1))
    fi
}

check() {
    "$python" scripts/check_spares.py --work "$work/$1" "${@:2}"
}

env FABRIC_DIR="$work" $openroad tests/spares/build_fabric.tcl >"$work/build_fabric.log" 2>&1
final=$work/final.odb
placed=$work/placed.odb
[ -f "$final" ] && [ -f "$placed" ] || { echo "FAIL no layout written, see $work/build_fabric.log"; exit 1; }

expect good pass "check_spares: PASS, 14 groups, 280 spares, 2 in use" check good "$final" "$placed"
expect placed pass "check_spares: PASS, 14 groups, 280 spares, 0 in use" check placed "$placed" "$placed"

# faults: name, fault, the report's words
# far_cell lies 208 um from group 00 straight across ch1 and its halos, so its
# reach is over the limit only when measured round them.
while IFS='|' read -r name fault text; do
    env FAULT_ODB="$final" FAULT_OUT="$work/$name.odb" FAULT="$fault" \
        $openroad tests/spares/fault.tcl >"$work/${name}_fault.log" 2>&1
    expect "$name" fail "$text" check "$name" "$work/$name.odb" "$placed"
done <<'FAULTS'
removed_group|remove_group 04|group 04 removed
moved_spare|move spare07_nand1|spare07_nand1 moved to
far_cell|add_cell 120 955|reach 4[0-9][0-9]\.[0-9] um in the demapper column (far_cell)
changed_master|master spare08_inv1 sg13g2_inv_2|spare08_inv1 is sg13g2_inv_2, placed as sg13g2_inv_1
tie_load|tie spare01_low0 2|tie spare01_low0 drives 9 inputs, over 8
unchained|unchain spare05_flop1|spare flop spare05_flop1 is in no scan chain
reclocked|clock spare05_flop0 clk|spare flop spare05_flop0 on clk is in chain 7, a chain of apb_pclk
FAULTS

expect missing fail "no database" check missing "$work/missing.odb" "$placed"
expect time_out fail "took more than 0.001 s" check time_out --timeout 0.001 "$final" "$placed"
head -n -1 "$work/good/spares.dump" >"$work/cut.dump"
expect cut_dump fail "dump not read" "$python" scripts/check_spares.py --from-dump "$work/cut.dump"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
