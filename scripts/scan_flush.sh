#!/usr/bin/env bash
# usage: scripts/scan_flush.sh DATABASE [NETLIST]
# Shifts a pattern through every scan chain of NETLIST (by default the one
# written from DATABASE) and checks it at scan_out after exactly the length
# that the chain has in DATABASE.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "$1")
netlist=${2:+$(realpath "$2")}
work=${SCAN_WORK:-$root/build/own/scan}
mkdir -p "$work"
cd "$root"

# chains from the database, and the netlist if none is given
[ -f "$database" ] || { echo "FAIL scan flush: no database $database"; exit 1; }
[ -z "$netlist" ] || [ -f "$netlist" ] || { echo "FAIL scan flush: no netlist $netlist"; exit 1; }
rm -f "$work"/{chains.txt,netlist.v,flush.vvp,flush.log}
if [ -z "$netlist" ]; then
    netlist=$work/netlist.v
    export SCAN_NETLIST=$netlist
fi
SCAN_ODB=$database SCAN_CHAINS=$work/chains.txt \
    timeout 600 openroad -exit -no_init -threads 2 scripts/scan_chains.tcl >"$work/chains.log" 2>&1
status=$?
grep -E '^(chain|FAIL)' "$work/chains.log"
[ $status -eq 0 ] || { echo "FAIL scan flush: chain trace exit $status, see $work/chains.log"; exit 1; }
database_faults=$(grep -c '^FAIL' "$work/chains.log")

# Every flop gets a Q delay, so that clock-tree depth can't reorder the shift.
sed -E 's/^(\s*)sg13g2_(s?dfrbpq_[12]) /\1delayed_sg13g2_\2 /' "$netlist" >"$work/netlist_delayed.v"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
timeout 600 iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -o "$work/flush.vvp" \
    tests/scan/scan_flush_tb.sv tests/scan/delayed_flops.v "$work/netlist_delayed.v" \
    "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x{32,48}_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v >"$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/flush.vvp" ]; then
    echo "FAIL scan flush: the netlist does not compile in Icarus (exit $status), see $work/compile.log"
    exit 1
fi

lengths=$(awk '{ printf "+length%d=%d +inversions%d=%d ", $1, $2, $1, $3 }' "$work/chains.txt")
timeout 1800 vvp -n "$work/flush.vvp" $lengths >"$work/flush.log" 2>&1
grep -E '^chain|SCAN FLUSH' "$work/flush.log"
grep -q '^SCAN FLUSH PASS' "$work/flush.log" && [ "$database_faults" -eq 0 ]
