#!/usr/bin/env bash
set -uo pipefail

here=tests/mutants_two_lane
build=${MUTANT_BUILD:-build/mutants_two_lane}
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

# Each proof must fail on a bad input: a change that the compared pins or
# outputs show, and each harness without the assumption that its proof needs.
for check in soft_mask_invert decode_second_pattern2 decode_take_first decode_take_second_crowded \
        decode_take_listed_unlisted decode_take_listed_crowded emit_error_unused_unlisted receive_spacing_seventeen; do
    $here/prove.sh $check > $build/prove_$check.log 2>&1
    if grep -q ': FAILED' $build/prove_$check.log; then
        verdict 0 "proof rejects $check"
    else
        verdict 1 "proof rejects $check ($(tail -1 $build/prove_$check.log))"
    fi
done

# proofs of the mutants that change no output, and of the properties that
# the proofs of decode_take_second assume or leave to another unit
for check in soft_mask_hold decode_third_pattern2 decode_take_second decode_take_listed emit_error_unused \
        receive_spacing; do
    $here/prove.sh $check > $build/prove_$check.log 2>&1
    verdict $? "$(tail -1 $build/prove_$check.log)"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
