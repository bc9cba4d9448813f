#!/usr/bin/env bash
# usage: scripts/check_floorplan_test.sh DATABASE
# The floorplan check passes on a placed or final database and fails on two
# bad inputs: the same design with sv1 flipped and sv3 moved 48 um off the
# east edge, which must show both faults, and flow settings that route on
# TopMetal1 with the clk chains' ends bounded to 20 um of their pins.
# FLOW_CONFIG names the flow configuration (flow/config.mk by default).
set -uo pipefail
cd "$(dirname "$0")/.."
placed=$(realpath "$1")
scratch=${CHECK_WORK:-build/own/check_test}
mkdir -p "$scratch"
[ -f "$placed" ] || { echo "FAIL no database $placed"; exit 1; }
config=$(realpath --relative-to=. "${FLOW_CONFIG:-flow/config.mk}")

# a flipped copy of a final database still finds the placed one of its run
export CHECK_PLACED_ODB=${CHECK_PLACED_ODB:-$(dirname "$placed")/3_place.odb}
passed=0
failed=0

check() {
    env CHECK_ODB="$1" FLOW_CONFIG="$2" ${4:+CHAIN_END_DISTANCE=$4} openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl >"$scratch/$3.log" 2>&1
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

check "$placed" "$config" clean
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
check "$scratch/flipped.odb" "$config" flipped
expect flipped 1 $? "sv1 is R0, planned MX" "sv3 leaves [0-9.]* um at the east edge"

# A configuration that includes flow/config.mk finds it one folder up from its
# own, so both are copied side by side.
mkdir -p "$scratch/top_layer/flow" "$scratch/top_layer/$(dirname "$config")"
cp flow/config.mk "$scratch/top_layer/flow/config.mk"
cp "$config" "$scratch/top_layer/$config"
sed -i 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal1/' \
    "$scratch/top_layer/flow/config.mk" "$scratch/top_layer/$config"
check "$placed" "$scratch/top_layer/$config" top_layer 20
expect top_layer 1 $? "MAX_ROUTING_LAYER is TopMetal1" "chain [0-6] ends [0-9.]* um from scan_out"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
