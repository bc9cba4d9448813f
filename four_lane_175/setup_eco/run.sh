#!/usr/bin/env bash
# usage: four_lane_175/setup_eco/run.sh WORK_FOLDER
# Sizes the cells of the setup paths under a margin at slow, and puts delay
# cells on the input port paths under the hold aim at fast, on the ECO stage's
# result (variant eco of WORK_FOLDER), judged on the sign-off's extraction,
# and writes the routed result as the variant setup. It reruns only when the
# content of its inputs changed, as the flow's stages do (flow/stage.sh).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${1:?usage: four_lane_175/setup_eco/run.sh WORK_FOLDER}
work_home=$(realpath -m "$work")
config=four_lane_175/config.mk
signoff_config=four_lane_175/molding_tpd_four_lane_175.toml
results=$work/results/ihp-sg13g2/molding_tpd
input=$results/eco
output=$results/setup
stamps=$work/stamps
mkdir -p "$stamps"

# The margin is the aim of +0.2 ns at sign-off and 0.1 ns for the wires that
# the swaps and the port paths' delay cells reroute. Hold at fast must stay at
# +0.05 ns on every resized cell, and a port path under 0.07 ns of hold at
# fast, the ECO stage's port margin, takes a delay cell.
export SETUP_ECO_MARGIN=${SETUP_ECO_MARGIN:-0.3}
export SETUP_ECO_HOLD_FLOOR=${SETUP_ECO_HOLD_FLOOR:-0.05}
export SETUP_ECO_PASSES=${SETUP_ECO_PASSES:-3}
export SETUP_ECO_ROUNDS=${SETUP_ECO_ROUNDS:-2}
export SETUP_ECO_PORT_HOLD=${SETUP_ECO_PORT_HOLD:-0.07}

for file in "$input/6_final.odb" "$input/6_final.sdc"; do
    [ -f "$file" ] || { echo "setup_eco: no $file, run the eco stage first" >&2; exit 1; }
done

# the configuration and those it includes
chain() {
    local included
    included=$(sed -n 's|^include $(dir $(DESIGN_CONFIG))\.\./||p' "$1")
    [ -z "$included" ] || chain "$included"
    echo "$1"
}

stamp=$({
    sha256sum "$input/6_final.odb" "$input/6_final.sdc" $(chain "$config") \
        four_lane_175/setup_eco/run.sh four_lane_175/setup_eco/targets.tcl four_lane_175/setup_eco/edit.tcl \
        flow/molding_tpd.sdc flow/fastroute.tcl
    env | grep -E '^SETUP_ECO_(MARGIN|HOLD_FLOOR|PASSES|ROUNDS|PORT_HOLD)=' | sort
} | sha256sum | cut -d' ' -f1)
if [ -f "$stamps/setup.sha" ] && [ "$(cat "$stamps/setup.sha")" = "$stamp" ]; then
    echo "setup: up to date"
    exit 0
fi
rm -f "$stamps/setup.sha"

orfs() {
    make -j 1 --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
        DESIGN_CONFIG="$root/$config" WORK_HOME="$work_home" NUM_CORES="${SETUP_ECO_THREADS:-6}" FLOW_VARIANT=setup "$@"
}
extract() {
    local variant=$1 stem=$2
    signoff run "$signoff_config" --only parasitics -D variant="$variant" -D flow_work="$work" --out "$work/signoff/$stem"
}

# the sign-off's extraction of the input
# SETUP_ECO_PARASITICS may name an extraction of the same database made before.
parasitics=${SETUP_ECO_PARASITICS:-}
if [ -z "$parasitics" ]; then
    extract eco setup_eco_input
    parasitics=$work_home/signoff/setup_eco_input/parasitics
fi

rm -rf "$output" "$work/logs/ihp-sg13g2/molding_tpd/setup" "$work/reports/ihp-sg13g2/molding_tpd/setup"
mkdir -p "$output"
cp "$input/6_final.odb" "$output/6_0_routed.odb"
for sdc in 6_0_routed 6_1_fill 6_final; do
    cp "$input/6_final.sdc" "$output/$sdc.sdc"
done

# rounds of sizing, each on the sign-off's extraction of its input
# The rerouted wires of a round cost the register paths about 0.05 ns against
# its estimate, so a later round (SETUP_ECO_ROUNDS) starts from the round
# before and takes what it left under the margin. A round with nothing to size
# ends the rounds, and with nothing sized at all the result is the input.
for ((round = 1; round <= SETUP_ECO_ROUNDS; round++)); do
    [ "$round" -eq 1 ] || cp "$output/6_final.odb" "$output/6_0_routed.odb"
    SETUP_ECO_ODB=6_0_routed.odb SETUP_ECO_PARASITICS=$(realpath "$parasitics") \
        orfs run RUN_SCRIPT="$root/four_lane_175/setup_eco/targets.tcl" RUN_LOG_NAME_STEM=6_0_setup_sizes_$round
    [ -f "$output/6_0_setup_sizes.tcl" ] || { echo "setup_eco: round $round wrote no list" >&2; exit 1; }
    if grep -qx 'set sizes {}' "$output/6_0_setup_sizes.tcl" && grep -qx 'set port_holds {}' "$output/6_0_setup_sizes.tcl"; then
        rm "$output/6_0_setup_sizes.tcl"
        if [ "$round" -eq 1 ]; then
            cp "$input"/6_final.* "$output/"
        fi
        break
    fi
    mv "$output/6_0_setup_sizes.tcl" "$output/6_0_setup_sizes_$round.tcl"
    SETUP_ECO_SIZES=6_0_setup_sizes_$round.tcl \
        orfs run RUN_SCRIPT="$root/four_lane_175/setup_eco/edit.tcl" RUN_LOG_NAME_STEM=6_0_setup_eco_$round
    orfs do-6_report do-gds
    extract setup setup_eco_round_$round
    parasitics=$work_home/signoff/setup_eco_round_$round/parasitics
done

# the result on its own extraction, with hold at every resized cell
SETUP_ECO_ODB=6_final.odb SETUP_ECO_PARASITICS=$(realpath "$parasitics") SETUP_ECO_REPORT_ONLY=1 \
    orfs run RUN_SCRIPT="$root/four_lane_175/setup_eco/targets.tcl" RUN_LOG_NAME_STEM=6_0_setup_judge

echo "$stamp" >"$stamps/setup.sha"
