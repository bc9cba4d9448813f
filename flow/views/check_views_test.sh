#!/usr/bin/env bash
# usage: flow/views/check_views_test.sh VIEWS [DESIGN_JSON]
# The views check passes on the views of VIEWS against their revision's design
# JSON (design.json by default) and fails on five bad inputs: a slot pin moved
# to the north edge, a decoded-data pin on Metal2, an abstract without its VSS
# pin, a fast model written with the slow corner loaded beside it, and a design
# JSON whose clk period is not the functional constraints' one.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
views=$(realpath "$1")
design=$(realpath -m "${2:-$root/design.json}")
scratch=$views/work/test
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# copy NAME: a folder of links to the views, ready for one file to be replaced
copy() {
    mkdir -p "$scratch/$1"
    for file in "$views"/molding_tpd*; do
        ln -sf "$file" "$scratch/$1/"
    done
    echo "$scratch/$1"
}

expect() {
    local name=$1 wanted=$2 text=$3 folder=$4 design=${5:-$design}
    python3 "$root/flow/views/check_views.py" --design "$design" "$folder" >"$scratch/$name.log" 2>&1
    local status=$?
    if [ "$status" = "$wanted" ] && grep -q -- "$text" "$scratch/$name.log"; then
        echo "ok   $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, see $scratch/$name.log)"
        failed=$((failed + 1))
    fi
}

expect clean 0 "check_views: passed" "$views"

# slot_valid on the north edge
folder=$(copy north)
rm "$folder/molding_tpd.lef"
awk '/^  SIZE / { height = $4 }
     /^  PIN slot_valid$/ { inside = 1 }
     inside && $1 == "RECT" { $0 = sprintf("        RECT  600.0 %.2f 600.2 %.2f ;", height - 0.72, height) }
     /^  END slot_valid$/ { inside = 0 }
     { print }' "$views/molding_tpd.lef" >"$folder/molding_tpd.lef"
expect north 1 "slot_valid is on the north edge, planned west" "$folder"

# dec_data[0] on Metal2
folder=$(copy layer)
rm "$folder/molding_tpd.lef"
awk '/^  PIN dec_data\[0\]$/ { inside = 1 }
     inside && /LAYER Metal3/ { sub(/Metal3/, "Metal2") }
     /^  END dec_data\[0\]$/ { inside = 0 }
     { print }' "$views/molding_tpd.lef" >"$folder/molding_tpd.lef"
expect layer 1 "dec_data\[0\] is on Metal2, planned Metal3" "$folder"

# no VSS pin
folder=$(copy supply)
rm "$folder/molding_tpd.lef"
sed '/^  PIN VSS$/,/^  END VSS$/d' "$views/molding_tpd.lef" >"$folder/molding_tpd.lef"
expect supply 1 "no VSS pin with USE GROUND" "$folder"

# fast model with the slow corner loaded too
folder=$(copy corners)
rm "$folder/molding_tpd_fast_1p32V_m40C.lib"
cat >"$scratch/corners.tcl" <<TCL
source $root/flow/views/corners.tcl
set loaded {slow_1p08V_125C $views/molding_tpd_max.spef fast_1p32V_m40C $views/molding_tpd_min.spef}
define_corners {*}[dict keys \$loaded]
dict for {corner spef} \$loaded {
    foreach file [corner_libraries \$corner] {
        read_liberty -corner \$corner \$file
    }
}
read_db $views/work/6_final.odb
dict for {corner spef} \$loaded {
    read_spef -corner \$corner \$spef
}
set ::clock_tree_built 1
read_sdc $root/flow/views/molding_tpd_views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene fast_1p32V_m40C -library_name molding_tpd_fast_1p32V_m40C -cell_name molding_tpd \
    $folder/molding_tpd_fast_1p32V_m40C.lib
TCL
openroad -exit -no_init -no_splash -threads 1 "$scratch/corners.tcl" >"$scratch/corners_model.log" 2>&1
expect corners 1 "not faster at fast than at typical and slow" "$folder"

# clk of the other speed, 5.70 ns against 7.30 ns or the reverse
python3 - "$design" "$scratch/period.json" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = clock["target_ns"] = 7.30 if abs(clock["period_ns"] - 5.70) < 1e-6 else 5.70
json.dump(design, open(sys.argv[2], "w"), indent=2)
PYTHON
expect period 1 "molding_tpd_func.sdc: clk at .* ns, the design states" "$views" "$scratch/period.json"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
