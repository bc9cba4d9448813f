#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# The revision script (the speed grade's by default) writes the patched decode,
# and its folder names the build folder, so each revision's proof keeps its own.
revision_script=${1:-speed_grade/revision.sh}
here=tests/speed_grade
work=build/$(basename "$(dirname "$revision_script")")_proof
source=$work/source
rm -rf "$work"
mkdir -p "$source"
export PROOF_SOURCE=$source

passed=0
failed=0
verdict() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2: $3"
    else
        failed=$((failed + 1))
        echo "FAIL $2: $3"
    fi
}

missing=
for tool in sby yosys yosys-smtbmc yices-smt2 patch timeout; do
    command -v "$tool" >/dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    verdict 1 tools "missing:$missing"
    echo "$passed passed, $failed failed"
    exit 1
fi

# the revision's decode, renamed to sit beside the frozen one
"$revision_script" "$work/revision" > "$work/revision.log" 2>&1
status=$?
sed 's/^module tpd_lane_decode (/module patched_lane_decode (/' "$work/revision/rtl/tpd_lane_decode.sv" \
    > "$source/patched_lane_decode.sv" 2>/dev/null
if [ $status -ne 0 ] || ! grep -q '^module patched_lane_decode (' "$source/patched_lane_decode.sv" \
        || ! grep -q 'syndrome_issue' "$source/patched_lane_decode.sv"; then
    verdict 1 sources "$revision_script or the rename failed, see $work/revision.log"
    echo "$passed passed, $failed failed"
    exit 1
fi

# the decode of another revision against the speed grade's
# The proof covers another revision only while its tpd_lane_decode.sv is the
# speed grade's byte for byte. The frozen decode, which the patch changes, is
# the bad input that the comparison must reject.
if [ "$revision_script" != speed_grade/revision.sh ]; then
    if ! speed_grade/revision.sh "$work/speed_grade" > "$work/speed_grade.log" 2>&1; then
        verdict 1 sources "speed_grade/revision.sh failed, see $work/speed_grade.log"
        echo "$passed passed, $failed failed"
        exit 1
    fi
    reference=$work/speed_grade/rtl/tpd_lane_decode.sv
    if cmp "$work/revision/rtl/tpd_lane_decode.sv" "$reference" > "$work/decode.cmp" 2>&1; then
        verdict 0 decode "$revision_script writes the speed grade's tpd_lane_decode.sv byte for byte"
    else
        verdict 1 decode "$revision_script writes another tpd_lane_decode.sv: $(head -1 "$work/decode.cmp")"
    fi
    if cmp rtl/tpd_lane_decode.sv "$reference" > "$work/decode_frozen.cmp" 2>&1; then
        verdict 1 decode_frozen "the comparison took the frozen tpd_lane_decode.sv for the speed grade's"
    else
        verdict 0 decode_frozen "the comparison rejects the frozen tpd_lane_decode.sv: $(head -1 "$work/decode_frozen.cmp")"
    fi
fi

# one task of lane_decode.sby
# sby ends a task after 240 s with TIMEOUT, and the outer limit catches a hang.
run_task() {
    timeout 300 sby -f -d "$work/$1" $here/lane_decode.sby "$1" > "$work/$1.log" 2>&1
    task_status=$(awk '{print $1}' "$work/$1/status" 2>/dev/null)
    task_status=${task_status:-NONE}
    task_seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' "$work/$1.log")
}

# the proof
run_task equivalent
if [ "$task_status" = PASS ] && grep -q 'summary: successful proof by k-induction' "$work/equivalent.log"; then
    verdict 0 equivalent "proved by k-induction in ${task_seconds} s"
else
    verdict 1 equivalent "status $task_status, see $work/equivalent.log"
fi

# the reboot and the mapping leave a whole decode, and a differing position before the first capture
run_task reach
reached=$(grep -c 'summary: *reached cover statement' "$work/reach.log")
decoded=$(sed -n 's/.*reached cover statement lane_decode_miter\.decoded .* step \([0-9]*\)$/\1/p' "$work/reach.log")
if [ "$task_status" = PASS ] && [ "$reached" -eq 2 ]; then
    verdict 0 reach "both cover statements reached in ${task_seconds} s, a whole decode at step $decoded"
else
    verdict 1 reach "status $task_status, $reached of 2 cover statements reached, see $work/reach.log"
fi

# bad patches, each on one load of syndrome_issue
# capture_list takes the columns of the list before on a capture, stale_pattern
# takes the pattern of the slot before on a decode step. Each must end in a
# counterexample, not in a failed induction.
declare -A edits=(
    [capture_list]='s/pattern_syndrome(capture_syndrome, pattern_next, capture_column)/pattern_syndrome(capture_syndrome, pattern_next, {lrp_column[3], lrp_column[2], lrp_column[1], lrp_column[0]})/'
    [stale_pattern]='s/pattern_syndrome(syndrome, pattern_next,/pattern_syndrome(syndrome, pattern_issue,/'
)
for task in capture_list stale_pattern; do
    sed "${edits[$task]}" "$source/patched_lane_decode.sv" > "$source/$task.sv"
    if cmp -s "$source/patched_lane_decode.sv" "$source/$task.sv"; then
        verdict 1 $task "the edit did not change the patched copy"
        continue
    fi
    run_task $task
    failures=$(sed -n 's/.*summary: *failed assertion lane_decode_miter\.\([a-z_]*\) at .* step \([0-9]*\)$/\1 at step \2/p' \
        "$work/$task.log" | paste -sd, | sed 's/,/, /g')
    if [ "$task_status" = FAIL ] && [ -n "$failures" ] && grep -q 'returned FAIL for basecase' "$work/$task.log"; then
        verdict 0 $task "counterexample in ${task_seconds} s, $failures"
    else
        verdict 1 $task "status $task_status, no counterexample, see $work/$task.log"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
