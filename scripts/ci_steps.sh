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
signoff_verdict build/ci/lowpower_function.log make --no-print-directory lowpower_function &
lowpower_function_job=$!
signoff_verdict build/ci/grade125_function.log make --no-print-directory grade125_function &
grade125_function_job=$!

step model make --no-print-directory model_check
step cases make --no-print-directory cases_check
step floorplan_self_test make --no-print-directory check_floorplan_self_test
step sdc_grade make --no-print-directory sdc_grade
step layout make --no-print-directory global_place
step floorplan make --no-print-directory check_floorplan FDE_CHECKED=build/fde/global.def
step equivalence make --no-print-directory equiv
started=$SECONDS
signoff_verdict build/ci/early.log make --no-print-directory early
report early $? $((SECONDS - started))

# the rest of the layout to GDS, then the own checks that run on it, side by side
step final make --no-print-directory final
checks=(four_state_netlist scan_shift passthrough clock_tree_check utilization bench_monitors)
jobs=()
for check in "${checks[@]}"; do
    ( started=$SECONDS; make --no-print-directory "$check" CHECK_BUILD=build/ci/checks > "build/ci/$check.log" 2>&1
      echo "$? $((SECONDS - started))" > "build/ci/$check.status" ) &
    jobs+=($!)
done
step own_self_tests make --no-print-directory own_checks_self_test CHECK_BUILD=build/ci/self_tests
wait "${jobs[@]}"
for check in "${checks[@]}"; do
    read -r status seconds < "build/ci/$check.status" || { status=1; seconds=0; }
    report "$check" "$status" "$seconds"
done

# The newest layout, release 1.6, in its own build folder through global placement: its floorplan against its own
# bounds, its spare islands, the feed points on its straps, its equivalence with the patched RTL, its early check
# and the gates' enables on the workload. Its cases and both benches run on its RTL. Then the RTL of release 1.4.1,
# on which release 1.6 is based: its synthesized netlist must hold the oldest-entry gate's enable known in every
# workload cycle, and the bench runs on both RTLs.
large=build/fde-large
step large_layout make --no-print-directory global_place FDE_BUILD=$large
step large_floorplan make --no-print-directory check_floorplan FDE_BUILD=$large FDE_CHECKED=$large/global.def
step large_islands make --no-print-directory spare_reach FDE_BUILD=$large CHECK_DEF=$large/global.def
step large_feed_points make --no-print-directory feed_points_large CHECK_DEF=$large/global.def
step large_equivalence make --no-print-directory equiv FDE_BUILD=$large
started=$SECONDS
signoff_verdict build/ci/large_early.log make --no-print-directory early FDE_BUILD=$large \
    SIGNOFF_CONFIG=signoff/fde-large.toml
report large_early $? $((SECONDS - started))
step large_gate_activity make --no-print-directory gate_activity FDE_BUILD=$large \
    "GATE_KNOWN=u_track_table.u_oldest_gate*"
step large_cases make --no-print-directory large_cases_check
step large_bench make --no-print-directory large_bench
step metal_eco_synthesis make --no-print-directory synth FDE_BUILD=build/fde-metal-eco
step metal_eco_gate_activity make --no-print-directory gate_activity FDE_BUILD=build/fde-metal-eco \
    "GATE_KNOWN=u_track_table.u_oldest_gate*"
step metal_eco_bench make --no-print-directory metal_eco_bench

wait $function_job
report function $? $((SECONDS - started_function))
wait $lowpower_function_job
report lowpower_function $? $((SECONDS - started_function))
wait $grade125_function_job
report grade125_function $? $((SECONDS - started_function))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
