#!/usr/bin/env bash
set -uo pipefail

here=tests/mutants
build=${MUTANT_BUILD:-build/mutants}
export MUTANT_BUILD=$build
mkdir -p $build
passed=0
failed=0

verdict() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "$2: $([ "$1" -eq 0 ] && echo pass || echo FAIL)"
}

# the lane test passes on the real lane
RTL_DIR=rtl BUILD_DIR=$build/lane/real tests/lane/run.sh > $build/lane_real.log 2>&1
verdict $? "lane test on rtl ($(tail -1 $build/lane_real.log))"

# and fails on each lane mutant that it catches
for mutant in decode_stage_valid emit_beat_step; do
    if python3 $here/mutate.py $mutant $build/$mutant > /dev/null; then
        RTL_DIR=$build/$mutant/rtl BUILD_DIR=$build/lane/$mutant tests/lane/run.sh > $build/lane_$mutant.log 2>&1
        status=$?
        summary=$(tail -1 $build/lane_$mutant.log)
        if [ $status -ne 0 ] && grep -q '^[0-9]* passed, [1-9][0-9]* failed$' <<< "$summary"; then
            verdict 0 "lane test catches $mutant ($summary)"
        else
            verdict 1 "lane test catches $mutant ($summary)"
        fi
    else
        verdict 1 "lane test catches $mutant (no mutant written)"
    fi
done

# the lane properties that the proofs assume hold over every run of the lane bench
RTL_DIR=rtl BUILD_DIR=$build/invariants/real $here/lane_invariants.sh > $build/invariants_real.log 2>&1
verdict $? "lane invariants on rtl ($(tail -1 $build/invariants_real.log))"

# and their check reports a list entry with another position's column, a
# magnitude read from the wrong bank, a list without the last beat and emit
# reading the wrong bank
for mutant in receive_column_lane buffer_decode_bank receive_list_held buffer_emit_bank; do
    python3 $here/mutate.py $mutant $build/$mutant > /dev/null
    RTL_DIR=$build/$mutant/rtl BUILD_DIR=$build/invariants/$mutant $here/lane_invariants.sh > $build/invariants_$mutant.log 2>&1
    summary=$(tail -1 $build/invariants_$mutant.log)
    if grep -q '^5 runs, [1-9][0-9]* broke an invariant' <<< "$summary"; then
        verdict 0 "lane invariants reject $mutant ($summary)"
    else
        verdict 1 "lane invariants reject $mutant ($summary)"
    fi
done

# Each proof must fail on a bad input: a change that the demapper's outputs
# show, each harness without the assumption that its proof needs, and the
# receive stage given other channel values in its beats too.
for check in demapper_drop_step decode_listed_equal_unread decode_found_unlisted emit_found_hit1_unfound \
        chan_read_done1_shared receive_idle_channel_valid decode_second_metric7_unleast decode_second_metric7_crowded \
        emit_second_metric7_unread; do
    $here/prove.sh $check > $build/prove_$check.log 2>&1
    if grep -q ': FAILED' $build/prove_$check.log; then
        verdict 0 "proof rejects $check"
    else
        verdict 1 "proof rejects $check ($(tail -1 $build/prove_$check.log))"
    fi
done

# proofs of the mutants that change no output, of the decode property that
# the proof of emit_found_hit1 assumes, of the receive stage ignoring channel
# values outside its beats, which the proof of chan_read_done1 needs, and of
# the two stages of decode_second_metric7
for check in demapper_hold_first decode_listed_equal decode_found emit_found_hit1 receive_idle_channel chan_read_done1 \
        decode_second_metric7 emit_second_metric7; do
    $here/prove.sh $check > $build/prove_$check.log 2>&1
    verdict $? "$(tail -1 $build/prove_$check.log)"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
