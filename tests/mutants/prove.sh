#!/usr/bin/env bash
set -euo pipefail

mutant=$1
work=build/mutants/proof/$mutant
here=tests/mutants
seconds=${PROOF_SECONDS:-900}

lane="tpd_clock_gate.sv tpd_lane_receive.sv tpd_lane_buffer.sv tpd_lane_decode.sv tpd_lane_emit.sv tpd_chase_lane.sv"
case $mutant in
    demapper_hold_first | demapper_drop_step)
        unit=tpd_demapper
        files="tpd_clock_gate.sv tpd_demapper.sv"
        ;;
    decode_listed_equal | decode_second_metric7 | decode_stage_valid | emit_found_hit1 | emit_beat_step)
        unit=tpd_chase_lane
        files=$lane
        ;;
    *)
        echo "$mutant: no proof set up"
        exit 2
        ;;
esac

rm -rf "$work"
mkdir -p "$work"
if [ $# -ge 2 ]; then
    gate_rtl=$2
else
    python3 $here/mutate.py "$mutant" "$work" > /dev/null
    gate_rtl=$work/rtl
fi

# the kit's clock gate as a black box, replaced by flop enables below
cat > "$work/cell.v" << 'CELL'
(* blackbox *)
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
endmodule
CELL

# each side flattened with test_mode low, as the sign-off holds it outside scan
for side in gold gate; do
    rtl=rtl
    [ $side = gate ] && rtl=$gate_rtl
    sources=""
    for file in $files; do
        sources="$sources $rtl/$file"
    done
    yosys -q -l "$work/$side.log" -p "read_slang $work/cell.v $sources --top $unit; hierarchy -top $unit; proc; flatten;
        delete -port $unit/test_mode; connect -set test_mode 1'b0; memory -nomap; memory_map; opt_expr; opt_clean; write_json $work/$side.json"
    python3 $here/ungate.py "$work/$side.json" "$work/$side.ungated.json" clk
done

# miter on shared inputs, every output compared in every cycle, both sides
# starting from zeros as in the sign-off's own proofs; the reset acts at once
yosys -q -l "$work/miter.log" -p "read_json $work/gold.ungated.json; rename $unit gold; design -stash gold;
    read_json $work/gate.ungated.json; rename $unit gate; design -stash gate;
    design -copy-from gold -as gold gold; design -copy-from gate -as gate gate;
    miter -equiv -flatten gold gate miter; hierarchy -top miter; chformal -remove;
    memory_map; opt_clean; zinit -all; async2sync; opt -fast; techmap; opt -fast; dffunmap; aigmap;
    zinit -all; setundef -undriven -zero; opt_clean; stat; write_aiger -zinit -miter $work/miter.aig" 2>> "$work/miter.log"

# signal correspondence merges the registers both sides share, then PDR
# searches an inductive invariant for the rest or a counterexample
timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/miter.aig; print_stats; &get; &scorr; &put; print_stats;
    pdr -T $seconds" > "$work/abc.log" 2>&1 || true
if grep -q '^Property proved' "$work/abc.log"; then
    verdict=PROVED
elif grep -q 'was asserted in frame' "$work/abc.log"; then
    verdict=FAILED
else
    verdict=UNDECIDED
fi
echo "$mutant: $verdict ($(grep -E '^(Property proved|Output 0 of miter)|was asserted|Reached timeout' "$work/abc.log" | head -1))"
[ $verdict = PROVED ]
