#!/usr/bin/env bash
# Applies the functional ECO eco/NAME/rtl.patch to a routed database as the flow
# variant NAME: flow/eco_netlist/run.sh NAME [START]
# START is the variant whose 6_final.odb is changed: eco (the signed-off base,
# the default) or an earlier revision, whose patched RTL is then the one patched.
set -euo pipefail

name=$1
start=${2:-eco}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${FLOW_WORK:-build/flow}
threads=${ECO_THREADS:-4}
results=$work/results/ihp-sg13g2/molding_tpd
revision=$results/$name
reports=$work/reports/ihp-sg13g2/molding_tpd/$name
objects=$work/objects/ihp-sg13g2/molding_tpd/$name

# The flow's targets depend on each other only by their order here, so a
# parallel make above must not run them side by side.
orfs() {
    make -j 1 --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
        DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$root/$work" NUM_CORES="$threads" "$@"
}

# the start: routed database, its synthesized netlist and RTL
if [ "$start" = eco ]; then
    start_netlist=$results/base/1_2_yosys.v
    start_rtl=${ECO_RTL:-rtl}
else
    start_netlist=$results/$start/1_2_yosys.v
    start_rtl=$results/$start/rtl
fi
for file in "$results/$start/6_final.odb" "$results/$start/6_final.sdc" "$start_netlist" "eco/$name/rtl.patch"; do
    if [ ! -f "$file" ]; then
        echo "eco_netlist: $file is missing" >&2
        exit 1
    fi
done

# inputs' content, against the stamp of the last run
stamp=$( (sha256sum "$results/$start/6_final.odb" "$start_netlist" "eco/$name/rtl.patch" flow/eco_netlist/* flow/config.mk design.json
    find "$start_rtl" -type f -print0 | sort -z | xargs -0 sha256sum | cut -d' ' -f1) | sha256sum | cut -d' ' -f1)
if [ -f "$revision/6_final.odb" ] && [ "$(cat "$revision/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "eco_netlist: $name is up to date"
    exit 0
fi

# the patched copy of the RTL
# The patch must apply exactly, so that a change of the frozen files stops here.
rm -rf "$revision" "$reports" "$objects" "$work/logs/ihp-sg13g2/molding_tpd/$name"
mkdir -p "$revision" "$reports" "$objects"
cp -r "$start_rtl" "$revision/rtl"
patch -p1 -d "$revision" --batch --forward --fuzz=0 --no-backup-if-mismatch <"eco/$name/rtl.patch"

# the flow's own synthesis of the patched RTL, in a work folder of its own
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.removeprefix("rtl/") for name in json.load(open("design.json"))["files"]))' "$root/$revision/rtl")
FLOW_WORK=$work/eco_synth/$name VERILOG_FILES="$files" flow/stage.sh synth
cp "$work/eco_synth/$name/results/ihp-sg13g2/molding_tpd/base/1_2_yosys.v" "$revision/1_2_yosys.v"

# changed and new registers, and the cones that replace the old ones
libraries=$(orfs print-LIB_FILES | sed -n 's/^LIB_FILES: *//p')
python3 flow/eco_netlist/compare.py --start "$start_netlist" --patched "$revision/1_2_yosys.v" \
    --liberty $libraries --prefix "$name" --folder "$objects/compare" \
    --tcl "$revision/6_0_eco_netlist.tcl" --report "$reports/6_0_eco_netlist_registers.txt"

# the database edit, then the final report and GDS of the variant
cp "$results/$start/6_final.odb" "$revision/6_0_routed.odb"
if [ -f "$results/$start/6_final.spef" ]; then
    cp "$results/$start/6_final.spef" "$revision/6_0_routed.spef"
fi
for file in 6_0_routed.sdc 6_1_fill.sdc 6_final.sdc; do
    cp "$results/$start/6_final.sdc" "$revision/$file"
done
ECO_NAME=$name orfs FLOW_VARIANT="$name" run RUN_SCRIPT="$root/flow/eco_netlist/patch.tcl" RUN_LOG_NAME_STEM=6_0_eco_netlist
orfs FLOW_VARIANT="$name" do-6_report do-gds

# nets routed again and the supply wiring, against the start
python3 flow/eco_netlist/changes.py "$results/$start/6_final.def" "$revision/6_final.def" \
    --destroyed "$(sed -n 's/^wires removed *\([0-9]*\).*/\1/p' "$reports/6_0_eco_netlist.txt")" \
    >>"$reports/6_0_eco_netlist.txt"
sed -n '1,/^$/p' "$reports/6_0_eco_netlist_registers.txt"
grep -v '^removed ' "$reports/6_0_eco_netlist.txt"
head -n 3 "$reports/6_final_figures.rpt"
echo "$stamp" >"$revision/stamp"
