#!/usr/bin/env bash
set -uo pipefail

here=tests/mutants
build=build/mutants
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

# the proof flow finds the counterexample of a change that the demapper's outputs show
tests/mutants/prove.sh demapper_drop_step > $build/prove_demapper_drop_step.log 2>&1
if grep -q ': FAILED' $build/prove_demapper_drop_step.log; then
    verdict 0 "proof rejects demapper_drop_step"
else
    verdict 1 "proof rejects demapper_drop_step ($(tail -1 $build/prove_demapper_drop_step.log))"
fi

# proofs of the mutants that change no output
for mutant in demapper_hold_first decode_listed_equal decode_second_metric7 emit_found_hit1; do
    tests/mutants/prove.sh $mutant > $build/prove_$mutant.log 2>&1
    verdict $? "$(tail -1 $build/prove_$mutant.log)"
done

# no proof covers this one yet; it needs the hand-over of the channel pairs
verdict 1 "chan_read_done1: open, no proof"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
