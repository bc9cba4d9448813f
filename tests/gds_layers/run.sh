#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/gds_layers
work=build/gds_layers
layout=${GDS_LAYERS_LAYOUT:-build/flow/results/ihp-sg13g2/molding_tpd/eco/6_final.gds}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"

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

if [ ! -f "$layout" ]; then
    verdict 1 layout "no layout $layout"
    echo "$passed passed, $failed failed"
    exit 1
fi

# one comparison, its log, exit status and time
compare() {
    local name=$1
    shift
    local start=$SECONDS
    timeout 300 "$python" scripts/gds_layers.py "$@" > "$work/$name.log" 2>&1
    status=$?
    seconds=$((SECONDS - start))
}

# the table's changed rows as "layer/datatype kind added removed"
changed_rows() {
    awk 'NF >= 8 && $2 ~ /^[0-9]+\/[0-9]+$/ && ($7 > 0 || $8 > 0) { print $2, $3, $7, $8 }' "$1" | sort
}

# the rows a comparison must report, its final line, its exit status
expect() {
    local name=$1 rows=$2 last=$3 wanted=$4
    if [ "$status" -eq "$wanted" ] && [ "$(changed_rows "$work/$name.log")" = "$(sort "$rows")" ] \
            && [ "$(tail -1 "$work/$name.log")" = "$last" ]; then
        verdict 0 "$name" "$last, exit $status, ${seconds} s"
    else
        verdict 1 "$name" "exit $status (wanted $wanted), see $work/$name.log"
    fi
}

"$python" $here/edit_layout.py "$layout" "$work" > "$work/edit_layout.log" 2>&1
if [ $? -ne 0 ]; then
    verdict 1 copies "edit_layout.py failed, see $work/edit_layout.log"
    echo "$passed passed, $failed failed"
    exit 1
fi
cat "$work/edit_layout.log"

# the layout against itself
: > "$work/none.expected"
compare itself "$layout" "$layout"
expect itself "$work/none.expected" "changed layers: none; masks: 0" 0

# a Metal3 box, outside one allowed layer and inside the metal-only change's layers
compare metal3 "$layout" "$work/metal3.gds" --expect-only Metal1
if grep -q '^FAIL changed outside Metal1: Metal3.drawing 30/0 shapes$' "$work/metal3.log"; then
    expect metal3 "$work/metal3.expected" "changed layers: Metal3; masks: 1" 1
else
    verdict 1 metal3 "no FAIL line for Metal3, see $work/metal3.log"
fi
compare metal3_allowed "$layout" "$work/metal3.gds" --expect-only Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
expect metal3_allowed "$work/metal3.expected" "changed layers: Metal3; masks: 1" 0

# one sg13g2_nand2_1 moved, its outline and labels no mask
compare moved "$layout" "$work/moved.gds"
expect moved "$work/moved.expected" "changed layers: Activ, GatPoly, NWell, pSD, Cont, Metal1; masks: 6" 0

# a cell inside the SRAM macros edited, counted in every placement
compare cell "$layout" "$work/cell.gds"
expect cell "$work/cell.expected" "changed layers: Metal1; masks: 1" 0

# a renamed label and a net name on a wire are no mask change
compare label "$layout" "$work/label.gds" --expect-only Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
expect label "$work/label.expected" "changed layers: none; masks: 0" 0

# a box split in two is a change of form, no mask change
compare split "$layout" "$work/split.gds" --expect-only Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
if grep -q '^changed in form only, the geometry equal: Metal5.drawing$' "$work/split.log"; then
    expect split "$work/split.expected" "changed layers: none; masks: 0" 0
else
    verdict 1 split "Metal5 not reported as a change of form, see $work/split.log"
fi

# files that cannot be compared
compare unknown "$layout" "$work/unknown.gds"
if [ "$status" -eq 2 ] && grep -q "^ERROR layers not in the kit's layer properties: 255/0$" "$work/unknown.log"; then
    verdict 0 unknown "$(tail -1 "$work/unknown.log"), exit $status"
else
    verdict 1 unknown "exit $status, see $work/unknown.log"
fi
echo "not a layout" > "$work/broken.gds"
compare broken "$layout" "$work/broken.gds"
if [ "$status" -eq 2 ] && grep -q "^ERROR cannot read $work/broken.gds" "$work/broken.log"; then
    verdict 0 broken "$(tail -1 "$work/broken.log"), exit $status"
else
    verdict 1 broken "exit $status, see $work/broken.log"
fi
compare missing "$work/missing.gds" "$layout"
if [ "$status" -eq 2 ] && grep -q "^ERROR no file $work/missing.gds$" "$work/missing.log"; then
    verdict 0 missing "$(tail -1 "$work/missing.log"), exit $status"
else
    verdict 1 missing "exit $status, see $work/missing.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
