#!/usr/bin/env bash
# Steps of the project's test command; each passes or fails on its own, and the last line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

report() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), last lines of build/ci/$name.log:"
        tail -20 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    local started=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    report "$name" $? $((SECONDS - started))
}

# A sign-off run passes here with PASS, PARTIAL or OPEN (every miss on the pending list) as its verdict.
signoff_verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log" && [ $status -eq 0 ]
}

# the function checks take longest, so they run beside the layout
started_function=$SECONDS
signoff_verdict build/ci/function.log make --no-print-directory function &
function_job=$!

step model make --no-print-directory model_check
step cases make --no-print-directory cases_check
step floorplan_self_test make --no-print-directory check_floorplan_self_test
step layout make --no-print-directory global_place
step floorplan make --no-print-directory check_floorplan FDE_CHECKED=build/fde/global.def
step equivalence make --no-print-directory equiv
started=$SECONDS
signoff_verdict build/ci/early.log make --no-print-directory early
report early $? $((SECONDS - started))

wait $function_job
report function $? $((SECONDS - started_function))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
