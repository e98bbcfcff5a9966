#!/usr/bin/env bash
# Runs each check of a test suite, keeps going after a failure, and prints one tally line.
# Usage: scripts/run_tests.sh NAME COMMAND [NAME COMMAND ...] [-- NAME COMMAND ...]
# Steps between two '--' form a lane and run one after another; lanes run side by side.
set -u

mkdir -p build/tests
status_dir=build/tests/status
rm -rf "$status_dir"
mkdir -p "$status_dir"

# One lane: its steps in order, a status line each
run_lane() {
    local lane=$1
    shift
    local name command log start
    while [ $# -ge 2 ]; do
        name=$1
        command=$2
        shift 2
        log=build/tests/$name.log
        start=$(date +%s)
        echo "=== $name: $command"
        if bash -c "$command" >"$log" 2>&1; then
            echo "--- $name passed in $(( $(date +%s) - start )) s"
            echo "passed $name" >>"$status_dir/$lane"
        else
            echo "--- $name FAILED in $(( $(date +%s) - start )) s"
            echo "failed $name" >>"$status_dir/$lane"
        fi
    done
    if [ $# -ne 0 ]; then
        echo "run_tests.sh: lane $lane has a name without a command" >&2
        echo "failed lane-$lane-arguments" >>"$status_dir/$lane"
    fi
}

lanes=0
expected=0
steps=()
start_lane() {
    if [ ${#steps[@]} -gt 0 ]; then
        lanes=$((lanes + 1))
        run_lane "$lanes" "${steps[@]}" &
    fi
    steps=()
}

for argument in "$@"; do
    if [ "$argument" = "--" ]; then
        start_lane
    else
        steps+=("$argument")
        expected=$((expected + 1))
    fi
done
start_lane
wait

# Tally, with the end of each failed step's log
passed=0
failed=0
failed_names=()
for lane in $(seq 1 "$lanes"); do
    [ -f "$status_dir/$lane" ] || { failed=$((failed + 1)); failed_names+=("lane-$lane"); continue; }
    while read -r result name; do
        if [ "$result" = passed ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failed_names+=("$name")
        fi
    done <"$status_dir/$lane"
done

for name in "${failed_names[@]+"${failed_names[@]}"}"; do
    if [ -f "build/tests/$name.log" ]; then
        echo "--- last lines of build/tests/$name.log:"
        tail -n 40 "build/tests/$name.log"
    fi
done

# A lane that died leaves steps without a status line
expected=$((expected / 2))
if [ $((passed + failed)) -lt "$expected" ]; then
    echo "run_tests.sh: $((expected - passed - failed)) steps left no result" >&2
    failed=$((failed + expected - passed - failed))
fi

[ ${#failed_names[@]} -gt 0 ] && echo "failed: ${failed_names[*]}"
[ "$lanes" -eq 0 ] && { echo "run_tests.sh: no steps given" >&2; failed=$((failed + 1)); }
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
