#!/usr/bin/env bash
# Runs each check of the test suite, keeps going after a failure, and prints one tally line.
# Usage: scripts/run_tests.sh NAME COMMAND [NAME COMMAND ...]
set -u

passed=0
failed=0
failed_names=()
mkdir -p build/tests

while [ $# -ge 2 ]; do
    name=$1
    command=$2
    shift 2
    log=build/tests/$name.log
    start=$(date +%s)
    echo "=== $name: $command"
    if bash -c "$command" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "--- $name FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
        tail -n 40 "$log"
    fi
done

if [ $# -ne 0 ]; then
    echo "run_tests.sh: odd argument count" >&2
    failed=$((failed + 1))
fi

[ ${#failed_names[@]} -gt 0 ] && echo "failed: ${failed_names[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
