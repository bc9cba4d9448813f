#!/usr/bin/env bash
# usage: scripts/check_floorplan_test.sh DATABASE
# The floorplan check passes on a placed or final database and fails on two
# bad inputs: the same design with sv1 flipped and sv3 moved 48 um off the
# east edge, which must show both faults, and flow settings that route on
# TopMetal1.
set -uo pipefail
cd "$(dirname "$0")/.."
placed=$(realpath "$1")
scratch=${CHECK_WORK:-build/own/check_test}
mkdir -p "$scratch"
[ -f "$placed" ] || { echo "FAIL no database $placed"; exit 1; }

# a flipped copy of a final database still finds the placed one of its run
export CHECK_PLACED_ODB=${CHECK_PLACED_ODB:-$(dirname "$placed")/3_place.odb}
passed=0
failed=0

check() {
    CHECK_ODB=$1 FLOW_CONFIG=$2 openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl >"$scratch/$3.log" 2>&1
}

expect() {
    local name=$1 wanted=$2 status=$3 found=1
    shift 3
    for text in "$@"; do
        grep -q "$text" "$scratch/$name.log" || found=0
    done
    if [ "$status" = "$wanted" ] && [ "$found" = 1 ]; then
        echo "ok   $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, see $scratch/$name.log)"
        failed=$((failed + 1))
    fi
}

check "$placed" flow/config.mk clean
expect clean 0 $? "check_floorplan: passed"

cat >"$scratch/flip.tcl" <<TCL
read_db $placed
set inst [lindex [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { \$inst getName }] *sv1.macro] 0]
set sram [[ord::get_db_block] findInst \$inst]
\$sram setPlacementStatus PLACED
\$sram setOrient R0
\$sram setPlacementStatus LOCKED
set inst [lindex [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { \$inst getName }] *sv3.macro] 0]
set sram [[ord::get_db_block] findInst \$inst]
lassign [\$sram getLocation] x y
\$sram setPlacementStatus PLACED
\$sram setLocation [expr {\$x - 48000}] \$y
\$sram setPlacementStatus LOCKED
write_db $scratch/flipped.odb
TCL
openroad -exit -no_init -threads 2 "$scratch/flip.tcl" >"$scratch/flip.log" 2>&1
check "$scratch/flipped.odb" flow/config.mk flipped
expect flipped 1 $? "sv1 is R0, planned MX" "sv3 leaves [0-9.]* um at the east edge"

sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal1/' flow/config.mk >"$scratch/config.mk"
check "$placed" "$scratch/config.mk" top_layer
expect top_layer 1 $? "MAX_ROUTING_LAYER is TopMetal1"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
