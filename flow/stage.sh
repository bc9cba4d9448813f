#!/usr/bin/env bash
# Runs one stage of the flow when the content of its inputs changed.
# ORFS judges by file dates, which a fresh checkout makes meaningless, so each
# stage keeps a stamp: a hash of its input files, its part of flow/config.mk and
# the stamp of the stage before it. A stage whose stamp matches is skipped.
set -euo pipefail

stage=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${FLOW_WORK:-build/flow}
stamps=$work/stamps
mkdir -p "$stamps"

# FLOW_CONFIG names a configuration that includes flow/config.mk and changes
# some of its settings under the same section labels, as the speed grade's does.
config=${FLOW_CONFIG:-flow/config.mk}

# the configuration and those it includes, flow/config.mk first
chain() {
    local included
    included=$(sed -n 's|^include $(dir $(DESIGN_CONFIG))\.\./||p' "$1")
    [ -z "$included" ] || chain "$included"
    echo "$1"
}
configs=$(chain "$config")

# config.mk section between two labels, or to the end, with the same section
# of each configuration that includes it
section() {
    local files=$configs
    if [ -n "${2:-}" ]; then
        sed -s -n "/^# $1\$/,/^# $2\$/p" $files
    else
        sed -s -n "/^# $1\$/,\$p" $files
    fi
}

# Scripts beside a configuration other than the base's, such as the spare
# fabric's hooks, count as inputs from global placement on.
own_scripts=
for file in $configs; do
    [ "$file" = flow/config.mk ] || own_scripts="$own_scripts $(find "$(dirname "$file")" -maxdepth 1 \( -name '*.tcl' -o -name '*.py' \) | sort)"
done

# VERILOG_FILES from the environment replaces the RTL list of design.json
rtl=${VERILOG_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

case $stage in
    synth)
        previous=
        inputs="design.json $rtl flow/synth.tcl flow/molding_tpd.sdc"
        settings=$(section design floorplan)
        targets="do-yosys-canonicalize do-yosys do-1_synth"
        ;;
    floorplan)
        previous=synth
        inputs="flow/floorplan.tcl flow/scan_replace.tcl flow/tracks.tcl flow/fastroute.tcl flow/srams.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl"
        settings=$(section floorplan pins)
        targets="do-floorplan"
        ;;
    gp)
        previous=floorplan
        inputs="flow/pins.tcl flow/pins_abstract.tcl views/base/molding_tpd.lef flow/sram_clock_lead.tcl flow/scan_stitch.tcl flow/pin_bands.tcl flow/pin_bands_release.tcl flow/srams.tcl $own_scripts"
        settings=$(section pins placement; section placement "clock tree")
        targets="do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"
        ;;
    place)
        previous=gp
        inputs="flow/place_repair.tcl flow/report_place.tcl flow/placed_image.tcl flow/placed_figures.tcl flow/srams.tcl"
        settings=
        targets="do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc"
        ;;
    cts)
        previous=place
        inputs="flow/sram_clock_detach.tcl flow/post_cts.tcl flow/clock_trim.tcl flow/sram_clock_branch.tcl flow/sram_clock.tcl"
        settings=$(section "clock tree" routing)
        targets="do-cts"
        ;;
    route)
        previous=cts
        inputs="flow/global_route.tcl flow/clock_trim_routed.tcl flow/clock_trim.tcl flow/report_global_route.tcl flow/figures.tcl flow/sram_clock.tcl"
        settings=$(section routing final)
        targets="do-5_1_grt"
        ;;
    final)
        previous=route
        inputs="flow/final_figures.tcl flow/figures.tcl flow/sram_clock.tcl"
        settings=$(section final)
        targets="do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds"
        ;;
    eco)
        previous=final
        inputs="flow/eco_targets.tcl flow/eco.tcl scripts/flow_settings.sh flow/fastroute.tcl flow/final_figures.tcl flow/figures.tcl flow/sram_clock.tcl"
        settings=$(section final)
        targets=
        ;;
    *)
        echo "stage.sh: unknown stage $stage" >&2
        exit 2
        ;;
esac

stamp=$({
    [ -z "$previous" ] || cat "$stamps/$previous.sha"
    sha256sum $inputs
    printf '%s\n' "$settings"
    env | grep -E '^(VERILOG_FILES|FLOORPLAN_UTILIZATION)=' || true
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamps/$stage.sha" ] && [ "$(cat "$stamps/$stage.sha")" = "$stamp" ]; then
    echo "$stage: up to date"
    exit 0
fi

rm -f "$stamps/$stage.sha"
# The flow's targets depend on each other only by their order here, so a
# parallel make above must not run them side by side.
orfs() {
    make -j 1 --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
        DESIGN_CONFIG="$root/$config" WORK_HOME="$root/$work" NUM_CORES=6 "$@"
}
[ -z "$targets" ] || orfs $targets

# The changes after routing go to a variant of their own, so that the routed
# database of the base variant stays as the flow left it.
if [ "$stage" = eco ]; then
    base=$work/results/ihp-sg13g2/molding_tpd/base
    eco=$work/results/ihp-sg13g2/molding_tpd/eco
    rm -rf "$eco" "$work/logs/ihp-sg13g2/molding_tpd/eco" "$work/reports/ihp-sg13g2/molding_tpd/eco"
    mkdir -p "$eco"
    cp "$base/6_final.odb" "$eco/6_0_routed.odb"
    cp "$base/6_final.sdc" "$eco/6_0_routed.sdc"
    cp "$base/6_final.sdc" "$eco/6_1_fill.sdc"
    cp "$base/6_final.sdc" "$eco/6_final.sdc"
    settings=$(scripts/flow_settings.sh "$config" ECO_ROUNDS ECO_SIGNOFF ECO_CORNERS)
    setting() { sed -n "s/^$1=//p" <<<"$settings"; }

    # With ECO_SIGNOFF naming a sign-off configuration, a round's targets are
    # read on the sign-off's own extraction of the round's input database (the
    # variant given, in this work folder), at the corners that ECO_CORNERS lists.
    targets() {
        local stem=$1 variant=$2
        if [ -z "$(setting ECO_SIGNOFF)" ]; then
            orfs FLOW_VARIANT=eco run RUN_SCRIPT="$root/flow/eco_targets.tcl" RUN_LOG_NAME_STEM=$stem
            return
        fi
        signoff run "$(setting ECO_SIGNOFF)" --only parasitics -D variant=$variant -D flow_work=$work --out "$work/signoff/$stem"
        ECO_PARASITICS=$root/$work/signoff/$stem/parasitics orfs FLOW_VARIANT=eco CORNERS="$(setting ECO_CORNERS)" \
            run RUN_SCRIPT="$root/flow/eco_targets.tcl" RUN_LOG_NAME_STEM=$stem
    }
    targets 6_0_eco_targets base
    orfs FLOW_VARIANT=eco run RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco
    orfs FLOW_VARIANT=eco do-6_report do-gds

    # A later round, where the configuration asks for one (ECO_ROUNDS), starts
    # from the round before and takes what that round's changes left within
    # the margin, such as hold at the sinks of a clock net that it split.
    rounds=$(setting ECO_ROUNDS)
    for ((round = 2; round <= ${rounds:-1}; round++)); do
        cp "$eco/6_final.odb" "$eco/6_0_routed.odb"
        export ECO_ROUND=$round
        targets 6_0_eco_targets_$round eco
        orfs FLOW_VARIANT=eco run RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco_$round
        orfs FLOW_VARIANT=eco do-6_report do-gds
        unset ECO_ROUND
    done
fi

# placed timing by unit, with the modelled SRAM clock lead
if [ "$stage" = place ]; then
    orfs run RUN_SCRIPT="$root/flow/report_place.tcl" RUN_LOG_NAME_STEM=3_6_report_place
fi

# Detailed routing takes most of the run, so it starts only when global
# routing had no overflow (the router stops otherwise) and the judge finds
# timing near closure.
if [ "$stage" = route ]; then
    orfs run RUN_SCRIPT="$root/flow/report_global_route.tcl" RUN_LOG_NAME_STEM=5_1_grt_judge
    orfs do-5_2_route
fi

echo "$stamp" >"$stamps/$stage.sha"
