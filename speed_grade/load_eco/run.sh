#!/usr/bin/env bash
# usage: speed_grade/load_eco/run.sh WORK_FOLDER
# Gives each driver whose load on the sign-off's extraction lies within a
# margin of its capacitance limit the next stronger cell, on the ECO stage's
# result (variant eco of WORK_FOLDER), and writes the routed result as the
# variant load. It reruns only when the content of its inputs changed, as the
# flow's stages do (flow/stage.sh).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${1:?usage: speed_grade/load_eco/run.sh WORK_FOLDER}
work_home=$(realpath -m "$work")
config=speed_grade/config.mk
signoff_config=signoff/molding_tpd_175.toml
results=$work/results/ihp-sg13g2/molding_tpd
input=$results/eco
output=$results/load
stamps=$work/stamps
mkdir -p "$stamps"

# The ECO stage reads loads on the flow's own extraction, and only from
# OpenSTA's list of violators. The sign-off read 300.1 fF on one register
# output against its 300 fF limit, a pin which that list leaves out. Five
# percent is an allowance for the wires that a swap reroutes.
export LOAD_ECO_FRACTION=${LOAD_ECO_FRACTION:-0.95}

for file in "$input/6_final.odb" "$input/6_final.sdc"; do
    [ -f "$file" ] || { echo "load_eco: no $file, run the eco stage first" >&2; exit 1; }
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
        speed_grade/load_eco/run.sh speed_grade/load_eco/targets.tcl four_lane_175/setup_eco/edit.tcl \
        flow/molding_tpd.sdc flow/fastroute.tcl
    env | grep -E '^LOAD_ECO_FRACTION=' | sort
} | sha256sum | cut -d' ' -f1)
if [ -f "$stamps/load.sha" ] && [ "$(cat "$stamps/load.sha")" = "$stamp" ]; then
    echo "load: up to date"
    exit 0
fi
rm -f "$stamps/load.sha"

orfs() {
    make -j 1 --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
        DESIGN_CONFIG="$root/$config" WORK_HOME="$work_home" NUM_CORES="${LOAD_ECO_THREADS:-6}" FLOW_VARIANT=load "$@"
}
extract() {
    local variant=$1 stem=$2
    signoff run "$signoff_config" --only parasitics -D variant="$variant" -D flow_work="$work" --out "$work/signoff/$stem"
}

rm -rf "$output" "$work/logs/ihp-sg13g2/molding_tpd/load" "$work/reports/ihp-sg13g2/molding_tpd/load"
mkdir -p "$output"
cp "$input/6_final.odb" "$output/6_0_routed.odb"
for sdc in 6_0_routed 6_1_fill 6_final; do
    cp "$input/6_final.sdc" "$output/$sdc.sdc"
done

# the targets on the sign-off's extraction of the input
extract eco load_eco_input
LOAD_ECO_ODB=6_0_routed.odb LOAD_ECO_PARASITICS=$work_home/signoff/load_eco_input/parasitics \
    orfs run RUN_SCRIPT="$root/speed_grade/load_eco/targets.tcl" RUN_LOG_NAME_STEM=6_0_load_targets
[ -f "$output/6_0_load_sizes.tcl" ] || { echo "load_eco: the targets wrote no list" >&2; exit 1; }

# the swaps, routed as the four-lane speed grade's setup stage routes its own
# With nothing to swap the result is the input.
if grep -qx 'set sizes {}' "$output/6_0_load_sizes.tcl"; then
    cp "$input"/6_final.* "$output/"
else
    SETUP_ECO_SIZES=6_0_load_sizes.tcl \
        orfs run RUN_SCRIPT="$root/four_lane_175/setup_eco/edit.tcl" RUN_LOG_NAME_STEM=6_0_load_eco
    orfs do-6_report do-gds
fi

# the result on its own extraction
extract load load_eco_result
LOAD_ECO_ODB=6_final.odb LOAD_ECO_PARASITICS=$work_home/signoff/load_eco_result/parasitics LOAD_ECO_REPORT_ONLY=1 \
    orfs run RUN_SCRIPT="$root/speed_grade/load_eco/targets.tcl" RUN_LOG_NAME_STEM=6_0_load_judge

echo "$stamp" >"$stamps/load.sha"
