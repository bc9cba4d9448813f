#!/usr/bin/env bash
# usage: four_lane/tree_trial.sh PLACED_ODB [TRIAL...]
# Builds the clock tree on a copy of a placed database (its SDC beside it) as
# the tree stage does, once for each trial's CTS_ARGS, up to the first
# legalization, and prints each trial's clock nets over the fanout limit,
# clock buffers, slow register spread on both clock wires and tree run time.
# FLOW_CONFIG names the configuration (four_lane/config.mk), TRIAL_WORK the
# scratch folder and TRIAL_THREADS the thread count (4).
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
placed=$(realpath "$1")
shift
config=$root/${FLOW_CONFIG:-four_lane/config.mk}
work=$(realpath -m "${TRIAL_WORK:-$root/build/tree_trial}")
threads=${TRIAL_THREADS:-4}
[ -f "$placed" ] && [ -f "${placed%.odb}.sdc" ] || { echo "FAIL tree trial: no $placed with its SDC"; exit 1; }

# trials
# Each adds to or changes the configuration's CTS_ARGS.
base=$("$root/scripts/flow_settings.sh" "$config" CTS_ARGS | sed -n 's/^CTS_ARGS=//p')
[ -n "$base" ] || { echo "FAIL tree trial: $config sets no CTS_ARGS"; exit 1; }
smaller=$(sed 's/-sink_clustering_max_diameter [0-9]*/-sink_clustering_max_diameter 50/' <<<"$base")
declare -A trials=(
    [stock]="$base"
    [levels]="$base -sink_clustering_levels 2"
    [balance]="$base -balance_levels"
    [static]="$base -num_static_layers 2"
    [diameter]="$smaller"
    [branch40]="$base -branching_point_buffers_distance 40"
    [branch80]="$base -branching_point_buffers_distance 80"
    [branch120]="$base -branching_point_buffers_distance 120"
    [branch160]="$base -branching_point_buffers_distance 160"
)
names=${*:-stock levels balance static diameter branch40 branch80 branch120 branch160}

failed=0
for name in $names; do
    [ -n "${trials[$name]:-}" ] || { echo "FAIL tree trial: no trial $name"; failed=1; continue; }
    run=$work/$name
    results=$run/results/ihp-sg13g2/molding_tpd/base
    rm -rf "$run"
    mkdir -p "$results"
    cp "$placed" "$results/3_place.odb"
    cp "${placed%.odb}.sdc" "$results/3_place.sdc"
    TREE_TRIAL_FIGURES=$run/figures.txt timeout 3600 make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
        DESIGN_CONFIG="$config" WORK_HOME="$run" NUM_CORES="$threads" \
        CTS_ARGS="${trials[$name]}" POST_CTS_TCL="$root/four_lane/tree_trial.tcl" \
        do-4_1_cts >"$run/make.log" 2>&1
    if [ $? -ne 0 ] || [ ! -f "$run/figures.txt" ]; then
        echo "FAIL tree trial: $name did not finish, see $run/make.log"
        failed=1
    fi
done

# table
printf '%-10s %5s %-28s %-22s %-22s %6s\n' trial over buffers "spread clock_rc (ns)" "spread platform (ns)" "tree s"
for name in $names; do
    figures=$work/$name/figures.txt
    [ -f "$figures" ] || continue
    log=$work/$name/logs/ihp-sg13g2/molding_tpd/base/4_1_cts.log
    seconds=$(sed -n 's/^Took \([0-9]*\) seconds: clock_tree_synthesis.*/\1/p' "$log")
    printf '%-10s %5s %-28s %-22s %-22s %6s\n' "$name" \
        "$(sed -n 's/^over //p' "$figures")" \
        "$(awk '$1 == "buffers" { sub(/sg13g2_/, "", $2); printf "%s %s ", $2, $3 }' "$figures")" \
        "$(awk '$1 == "spread" && $2 == "clock_rc" { print $3 " to " $4 ", " $5 }' "$figures")" \
        "$(awk '$1 == "spread" && $2 == "platform" { print $3 " to " $4 ", " $5 }' "$figures")" \
        "${seconds:-<5}"
done
for name in $names; do
    [ -f "$work/$name/figures.txt" ] && sed -n "s/^net /$name: /p" "$work/$name/figures.txt"
done
exit $failed
