#!/usr/bin/env bash
# runs each make target given, goes on after a failure, and ends with a count
# STEP_JOBS sets how many jobs each target may run side by side
set -u
passed=0
failed=0
failures=()
for target in "$@"; do
    echo "=== $target"
    start=$(date +%s)
    if make --no-print-directory -j "${STEP_JOBS:-1}" "$target"; then
        passed=$((passed + 1))
        echo "=== $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "=== $target FAILED after $(( $(date +%s) - start )) s"
    fi
done
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
