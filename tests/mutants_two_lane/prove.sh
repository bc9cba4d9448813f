#!/usr/bin/env bash
set -euo pipefail

check=$1
build=${MUTANT_BUILD:-build/mutants_two_lane}
work=$build/proof/$check
here=tests/mutants_two_lane
seconds=${PROOF_SECONDS:-900}

# Each check runs a harness from this folder that holds the units from rtl/
# and, where it compares, their mutated copy, with the property as its one
# output. A check on a bad input runs the same harness on a change that an
# output shows, or without one of its assumptions, and must fail.
parameters=""
extra=""
engine=pdr
case $check in
    soft_mask_hold | soft_mask_invert)
        mutant=$check
        harness=soft_miter
        units="tpd_soft_store"
        files="tpd_clock_gate.sv tpd_scheduler.sv tpd_soft_store.sv"
        extra=$here/soft_sram_cut.sv
        [ $check = soft_mask_invert ] && engine=bmc
        ;;
    decode_third_pattern2 | decode_second_pattern2)
        mutant=$check
        harness=decode_third_miter
        units="tpd_lane_decode"
        files="tpd_clock_gate.sv tpd_lane_decode.sv"
        [ $check = decode_second_pattern2 ] && engine=bmc
        ;;
    decode_take_second | decode_take_second_crowded | decode_take_first)
        mutant=$check
        harness=decode_take_miter
        units="tpd_lane_decode"
        files="tpd_clock_gate.sv tpd_lane_decode.sv"
        [ $check = decode_take_first ] && engine=bmc
        [ $check = decode_take_second_crowded ] && mutant=decode_take_second && parameters="-G ASSUME_SPACING=0" && engine=bmc
        ;;
    decode_take_listed | decode_take_listed_unlisted | decode_take_listed_crowded)
        mutant=""
        harness=decode_take_listed
        units=""
        files="tpd_clock_gate.sv tpd_lane_decode.sv"
        engine=induction
        [ $check = decode_take_listed_unlisted ] && parameters="-G ASSUME_LIST=0" && engine=bmc
        [ $check = decode_take_listed_crowded ] && parameters="-G ASSUME_SPACING=0" && engine=bmc
        ;;
    emit_error_unused | emit_error_unused_unlisted)
        mutant=""
        harness=emit_error_unused
        units=""
        files="tpd_clock_gate.sv tpd_lane_emit.sv"
        [ $check = emit_error_unused_unlisted ] && parameters="-G ASSUME_LISTED=0" && engine=bmc
        ;;
    receive_spacing | receive_spacing_seventeen)
        mutant=""
        harness=receive_spacing
        units=""
        files="tpd_clock_gate.sv tpd_lane_receive.sv"
        [ $check = receive_spacing_seventeen ] && parameters="-G SPACING=17" && engine=bmc
        ;;
    *)
        echo "$check: no proof set up"
        exit 2
        ;;
esac

rm -rf "$work"
mkdir -p "$work"

# the kit's clock gate as a black box, replaced by flop enables below
cat > "$work/cell.v" << 'CELL'
(* blackbox *)
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
endmodule
CELL

# the gold units from rtl/, the mutated ones renamed beside them
gold=""
for file in $files; do
    gold="$gold rtl/$file"
done
gate=""
if [ -n "$mutant" ]; then
    renames=""
    for module in $units; do
        renames="$renames --rename $module"
    done
    python3 $here/mutate.py "$mutant" "$work" $renames > /dev/null
    for module in $units; do
        gate="$gate $work/rtl/$module.sv"
    done
fi

# the harness flattened, with its clock gates as flop enables
yosys -q -l "$work/harness.log" -p "read_slang $work/cell.v $here/$harness.sv $extra $gold $gate --top $harness $parameters;
    hierarchy -top $harness; proc; flatten; memory -nomap; memory_map; opt_expr; opt_clean; write_json $work/harness.json"
python3 tests/mutants/ungate.py "$work/harness.json" "$work/harness.ungated.json" clk

# its one output is the property, all registers starting from zeros
yosys -q -l "$work/aiger.log" -p "read_json $work/harness.ungated.json; hierarchy -top $harness; chformal -remove;
    memory_map; opt_clean; zinit -all; async2sync; opt -fast; techmap; opt -fast; dffunmap; aigmap;
    zinit -all; setundef -undriven -zero; opt_clean; stat; write_aiger -zinit $work/top.aig" 2>> "$work/aiger.log"

# PDR searches an inductive invariant or a counterexample, after signal
# correspondence has merged the registers that both sides share. Induction
# proves a property whose stated invariants carry it over a few cycles: no
# counterexample within the bound, and the bound's cycles imply the next. A
# bad input only needs its counterexample, which bounded model checking finds
# sooner.
bound=5
case $engine in
    pdr)
        timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/top.aig; print_stats; &get; &scorr; &put; print_stats;
            pdr -T $seconds" > "$work/abc.log" 2>&1 || true
        ;;
    induction)
        timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/top.aig; print_stats; &get; &scorr; &put; print_stats;
            bmc3 -F $bound -T $((seconds / 2)); ind -F $bound -T $((seconds / 2))" > "$work/abc.log" 2>&1 || true
        ;;
    bmc)
        timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/top.aig; print_stats; &get; &scorr; &put; print_stats;
            bmc3 -F 64 -T $seconds" > "$work/abc.log" 2>&1 || true
        ;;
esac

if grep -q 'was asserted in frame' "$work/abc.log"; then
    verdict=FAILED
elif [ $engine = pdr ] && grep -q '^Property proved' "$work/abc.log"; then
    verdict=PROVED
elif [ $engine = induction ] && grep -q "^No output asserted in $bound frames" "$work/abc.log" \
        && grep -q '^Networks are equivalent' "$work/abc.log"; then
    verdict=PROVED
else
    verdict=UNDECIDED
fi
echo "$check: $verdict ($(grep -E '^(Property proved|Networks are|No output asserted)|was asserted|Reached timeout' "$work/abc.log" | tr '\n' ' ' | sed 's/ *$//'))"
[ $verdict = PROVED ]
