#!/usr/bin/env bash
# usage: scripts/xsim.sh rtl | DATABASE.odb | NETLIST.v
# Four-state reset simulation in Icarus: every state starts X, both resets are
# held for their minimum length of 100 ns with both clocks running, and no
# control output may be X or Z from their release on.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
work=${XSIM_WORK:-$root/build/own/xsim}
mkdir -p "$work"
cd "$root"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -f "$work"/{netlist.v,netlist_delayed.v,xsim.vvp,xsim.log}

case $design in
    rtl)
        # the RTL's concurrent assertions need -gsupported-assertions
        sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
        flags=-gsupported-assertions
        ;;
    *.odb|*.v)
        [ -f "$design" ] || { echo "FAIL xsim: no file $design"; exit 1; }
        netlist=$design
        if [[ $design == *.odb ]]; then
            netlist=$work/netlist.v
            printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$design")" "$netlist" >"$work/write_netlist.tcl"
            timeout 600 openroad -exit -no_init -threads 2 "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 ||
                { echo "FAIL xsim: netlist not written, see $work/write_netlist.log"; exit 1; }
        fi

        # Every flop gets a Q delay, so that clock-tree depth can't reorder a capture.
        sed -E 's/^(\s*)sg13g2_(s?dfrbpq_[12]) /\1delayed_sg13g2_\2 /' "$netlist" >"$work/netlist_delayed.v"
        sources="tests/scan/delayed_flops.v $work/netlist_delayed.v"
        flags=
        ;;
    *)
        echo "FAIL xsim: give rtl, a database or a netlist, not $design"
        exit 1
        ;;
esac

timeout 600 iverilog -g2012 $flags -DFUNCTIONAL -s reset_xsim_tb -o "$work/xsim.vvp" tests/xsim/reset_xsim_tb.sv $sources \
    "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x{32,48}_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v >"$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/xsim.vvp" ]; then
    grep -v 'sorry' "$work/compile.log" | head -5
    echo "FAIL xsim: $design does not compile in Icarus (exit $status), see $work/compile.log"
    exit 1
fi

timeout 600 vvp -n "$work/xsim.vvp" >"$work/xsim.log" 2>&1
grep -E 'unknown|XSIM' "$work/xsim.log"
grep -q '^XSIM PASS' "$work/xsim.log"
