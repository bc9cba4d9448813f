#!/usr/bin/env bash
# Metal-only change of a routed revision as the flow variant NAME:
# flow/metal_eco/run.sh NAME START EDITS
# START is the variant whose 6_final.odb is changed, EDITS a Tcl file of
# netlist edits (eco_connect, eco_disconnect, eco_new_net, eco_rename_net).
set -euo pipefail

name=$1
start=$2
edits=$(realpath -- "$3")
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${FLOW_WORK:-build/flow}
config=${FLOW_CONFIG:-flow/config.mk}
threads=${METAL_ECO_THREADS:-4}
export METAL_ECO_TOP_LAYER=${METAL_ECO_TOP_LAYER:-Metal4}
results=$work/results/ihp-sg13g2/molding_tpd
revision=$results/$name
reports=$work/reports/ihp-sg13g2/molding_tpd/$name
objects=$work/objects/ihp-sg13g2/molding_tpd/$name
logs=$work/logs/ihp-sg13g2/molding_tpd/$name

# The flow's targets depend on each other only by their order here, so a
# parallel make above must not run them side by side.
orfs() {
    make -j 1 --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
        DESIGN_CONFIG="$root/$config" WORK_HOME="$root/$work" NUM_CORES="$threads" "$@"
}

if [ "$name" = "$start" ]; then
    echo "metal_eco: the change needs a variant of its own, not $start" >&2
    exit 1
fi
for file in "$results/$start/6_final.odb" "$results/$start/6_final.sdc" "$results/$start/6_final.def" "$edits"; do
    if [ ! -f "$file" ]; then
        echo "metal_eco: $file is missing" >&2
        exit 1
    fi
done

# inputs' content, against the stamp of the last run
stamp=$(sha256sum "$results/$start/6_final.odb" "$edits" flow/metal_eco/* "$config" flow/fastroute.tcl | sha256sum | cut -d' ' -f1)
if [ -f "$revision/6_final.gds" ] && [ "$(cat "$revision/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "metal_eco: $name is up to date"
    exit 0
fi

rm -rf "$revision" "$reports" "$objects" "$logs"
mkdir -p "$revision" "$reports" "$objects" "$logs"
cp "$results/$start/6_final.odb" "$revision/6_0_routed.odb"
for file in 6_0_routed.sdc 6_1_fill.sdc 6_final.sdc; do
    cp "$results/$start/6_final.sdc" "$revision/$file"
done

# ORFS's run target does not pass the tool's exit status on, so each session
# counts as done only with its output written and no error in its log.
session() {
    local stem=$1 script=$2 output=$3 began=$SECONDS
    METAL_ECO_EDITS="$edits" orfs FLOW_VARIANT="$name" run \
        RUN_SCRIPT="$root/flow/metal_eco/$script" RUN_LOG_NAME_STEM="$stem" >/dev/null
    if [ ! -f "$output" ] || grep -q -E '^\[ERROR|^Error' "$logs/$stem.log"; then
        grep -E '^\[ERROR|^Error' "$logs/$stem.log" >&2 || true
        echo "metal_eco: $script failed, see $logs/$stem.log" >&2
        exit 1
    fi
    printf '%-24s %5d s\n' "$script" $((SECONDS - began)) >>"$reports/6_0_metal_eco_times.txt"
}

# edits, route of the changed nets alone, splice into the patched database
session 6_0_metal_eco_edit edit.tcl "$revision/6_0_metal_eco.def"
session 6_0_metal_eco_route route.tcl "$objects/6_0_metal_eco_scratch.def"
session 6_0_metal_eco_splice splice.tcl "$revision/6_1_fill.odb"

# the flow's final report and GDS of the variant
began=$SECONDS
if ! orfs FLOW_VARIANT="$name" do-6_report do-gds >"$logs/6_0_metal_eco_final.log" 2>&1; then
    echo "metal_eco: the final report or GDS failed, see $logs/6_0_metal_eco_final.log" >&2
    exit 1
fi
printf '%-24s %5d s\n' "final report and GDS" $((SECONDS - began)) >>"$reports/6_0_metal_eco_times.txt"

# every net but the changed ones against the start, with the rule checks
technology=$(orfs print-TECH_LEF | sed -n 's/^TECH_LEF: *//p')
status=0
python3 flow/metal_eco/compare.py "$results/$start/6_final.def" "$revision/6_final.def" \
    "$revision/6_0_metal_eco_nets.txt" --lef "$technology" --top-layer "$METAL_ECO_TOP_LAYER" \
    --scratch "$objects/6_0_metal_eco_scratch.def" >"$reports/6_0_metal_eco.txt" || status=$?
{
    echo
    echo "routing violations $(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' "$logs/6_0_metal_eco_route.log" | tail -1) after the scratch route," \
        "$(grep -c 'violation type' "$reports/6_0_metal_eco_final_drc.rpt") in the final database's check over the die"
    echo "antenna violations $(sed -n 's/.*ANT-0002\] Found \([0-9]*\) net violations.*/\1/p' "$logs/6_0_metal_eco_splice.log" | tail -1) nets in the final database"
    echo
    cat "$reports/6_0_metal_eco_times.txt"
} >>"$reports/6_0_metal_eco.txt"
cat "$reports/6_0_metal_eco.txt"
if [ "$status" -ne 0 ]; then
    echo "metal_eco: the comparison with $start failed" >&2
    exit 1
fi
echo "$stamp" >"$revision/stamp"
