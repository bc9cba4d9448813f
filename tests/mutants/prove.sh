#!/usr/bin/env bash
set -euo pipefail

check=$1
build=${MUTANT_BUILD:-build/mutants}
work=$build/proof/$check
here=tests/mutants
seconds=${PROOF_SECONDS:-900}

# A check either compares a whole unit with its mutated copy (a plain miter),
# or runs a harness from this folder that holds the units, the assumptions and
# the property. A check whose name ends in a reason proves the same harness
# without one assumption, as its bad input, and must fail.
mutant=$check
harness=""
parameters=""
extra=""
engine=pdr
bound=16
case $check in
    demapper_hold_first | demapper_drop_step)
        unit=tpd_demapper
        files="tpd_clock_gate.sv tpd_demapper.sv"
        ;;
    decode_listed_equal | decode_listed_equal_unread)
        mutant=decode_listed_equal
        harness=decode_miter
        units="tpd_lane_decode"
        files="tpd_clock_gate.sv tpd_lane_decode.sv"
        [ $check = decode_listed_equal_unread ] && parameters="-G ASSUME_READ=0"
        ;;
    emit_found_hit1 | emit_found_hit1_unfound)
        mutant=emit_found_hit1
        harness=emit_miter
        units="tpd_lane_emit"
        files="tpd_clock_gate.sv tpd_lane_emit.sv"
        [ $check = emit_found_hit1_unfound ] && parameters="-G ASSUME_FOUND=0"
        ;;
    decode_found | decode_found_unlisted)
        mutant=""
        harness=decode_found
        engine=induction
        units=""
        files="tpd_clock_gate.sv tpd_lane_decode.sv"
        [ $check = decode_found_unlisted ] && parameters="-G ASSUME_LIST=0"
        ;;
    decode_second_metric7 | decode_second_metric7_unleast | decode_second_metric7_crowded)
        mutant=decode_second_metric7
        harness=decode_competitor
        units="tpd_lane_decode"
        files="tpd_clock_gate.sv tpd_lane_decode.sv"
        engine=cadical
        bound=13
        [ $check = decode_second_metric7_unleast ] && parameters="-G ASSUME_LEAST=0"
        [ $check = decode_second_metric7_crowded ] && parameters="-G ASSUME_SPACING=0"
        ;;
    emit_second_metric7 | emit_second_metric7_unread)
        mutant=""
        harness=emit_competitor
        units=""
        files="tpd_clock_gate.sv tpd_lane_emit.sv"
        engine=induction
        bound=3
        [ $check = emit_second_metric7_unread ] && parameters="-G ASSUME_READ=0" && engine=bmc
        ;;
    receive_idle_channel | receive_idle_channel_valid)
        mutant=""
        harness=receive_miter
        units=""
        files="tpd_clock_gate.sv tpd_lane_receive.sv"
        [ $check = receive_idle_channel_valid ] && parameters="-G IDLE_ONLY=0"
        ;;
    chan_read_done1 | chan_read_done1_shared)
        mutant=chan_read_done1
        harness=chan_miter
        units="tpd_chan_buffer"
        files="tpd_chan_buffer.sv"
        extra=$here/chan_sram_cut.sv
        [ $check = chan_read_done1_shared ] && parameters="-G ASSUME_SINGLE=0"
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

if [ -z "$harness" ]; then
    python3 $here/mutate.py "$mutant" "$work" > /dev/null

    # each side flattened with test_mode low, as the sign-off holds it outside scan
    for side in gold gate; do
        rtl=rtl
        [ $side = gate ] && rtl=$work/rtl
        sources=""
        for file in $files; do
            sources="$sources $rtl/$file"
        done
        yosys -q -l "$work/$side.log" -p "read_slang $work/cell.v $sources --top $unit; hierarchy -top $unit; proc; flatten;
            delete -port $unit/test_mode; connect -set test_mode 1'b0; memory -nomap; memory_map; opt_expr; opt_clean; write_json $work/$side.json"
        python3 $here/ungate.py "$work/$side.json" "$work/$side.ungated.json" clk
    done

    # miter on shared inputs, every output compared in every cycle
    yosys -q -l "$work/miter.log" -p "read_json $work/gold.ungated.json; rename $unit gold; design -stash gold;
        read_json $work/gate.ungated.json; rename $unit gate; design -stash gate;
        design -copy-from gold -as gold gold; design -copy-from gate -as gate gate;
        miter -equiv -flatten gold gate top; hierarchy -top top; chformal -remove;
        memory_map; opt_clean; zinit -all; async2sync; opt -fast; techmap; opt -fast; dffunmap; aigmap;
        zinit -all; setundef -undriven -zero; opt_clean; stat; write_aiger -zinit -miter $work/top.aig" 2>> "$work/miter.log"
else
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
    python3 $here/ungate.py "$work/harness.json" "$work/harness.ungated.json" clk

    # its one output is the property, all registers starting from zeros
    yosys -q -l "$work/aiger.log" -p "read_json $work/harness.ungated.json; hierarchy -top $harness; chformal -remove;
        memory_map; opt_clean; zinit -all; async2sync; opt -fast; techmap; opt -fast; dffunmap; aigmap;
        zinit -all; setundef -undriven -zero; opt_clean; stat; write_aiger -zinit $work/top.aig" 2>> "$work/aiger.log"
fi

# PDR searches an inductive invariant or a counterexample, after signal
# correspondence has merged the registers that both sides share. Induction
# proves a property that only a bounded stretch of inputs decides: no
# counterexample within the bound, and the bound's steps imply the next. The
# CaDiCaL engine makes the same two checks by bounded model checking with that
# solver, the step on a second netlist whose registers start free, because
# ABC's induction does not finish the decode stage's deep metric sums. A bad
# input whose counterexample lies beyond the bound runs bounded model checking
# alone.
case $engine in
    pdr)
        timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/top.aig; print_stats; &get; &scorr; &put; print_stats;
            pdr -T $seconds" > "$work/abc.log" 2>&1 || true
        ;;
    induction)
        timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/top.aig; print_stats; bmc3 -F $bound -T $((seconds / 2));
            ind -F $bound -T $((seconds / 2))" > "$work/abc.log" 2>&1 || true
        ;;
    bmc)
        timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/top.aig; print_stats; &get; &scorr; &put; print_stats;
            bmc3 -F 64 -T $seconds" > "$work/abc.log" 2>&1 || true
        ;;
    cadical)
        timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/top.aig; print_stats; &get; &scorr; &put; print_stats;
            bmc3 -c -F $bound -T $seconds" > "$work/abc.log" 2>&1 || true
        if ! grep -q 'was asserted in frame' "$work/abc.log"; then
            # without zinit the registers start free, and -keepdc stops opt from fixing their start values
            python3 $here/step.py "$work/harness.ungated.json" $harness $bound "$work/step.sv"
            yosys -q -l "$work/step.log" -p "read_json $work/harness.ungated.json; read_verilog -sv $work/step.sv;
                hierarchy -top step_$harness; proc; flatten; chformal -remove; memory_map; opt_clean; async2sync;
                opt -fast -keepdc; techmap; opt -fast -keepdc; dffunmap; aigmap; setundef -undriven -zero; opt_clean; stat;
                write_aiger -zinit $work/step.aig" 2>> "$work/step.log"
            timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/step.aig; print_stats;
                bmc3 -c -F $((bound + 1)) -T $seconds" > "$work/step_abc.log" 2>&1 || true
        fi
        ;;
esac

if grep -q 'was asserted in frame' "$work/abc.log"; then
    verdict=FAILED
elif [ $engine = pdr ] && grep -q '^Property proved' "$work/abc.log"; then
    verdict=PROVED
elif [ $engine = induction ] && grep -q "^No output asserted in $bound frames" "$work/abc.log" \
        && grep -q '^Networks are equivalent' "$work/abc.log"; then
    verdict=PROVED
elif [ $engine = cadical ] && grep "^No output asserted in $bound frames" "$work/abc.log" | grep -vq timeout \
        && grep "^No output asserted in $((bound + 1)) frames" "$work/step_abc.log" | grep -vq timeout; then
    verdict=PROVED
else
    verdict=UNDECIDED
fi
logs="$work/abc.log"
[ -f "$work/step_abc.log" ] && logs="$logs $work/step_abc.log"
echo "$check: $verdict ($(grep -hE '^(Property proved|Networks are|No output asserted)|was asserted|Reached timeout' $logs | tr '\n' ' ' | sed 's/ *$//'))"
[ $verdict = PROVED ]
