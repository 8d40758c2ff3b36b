#!/usr/bin/env bash
# Runs each landing check as a make target and counts the results.
set -u

passed=0
failed=0
failures=""
mkdir -p build/ci

for target in "$@"; do
    echo "=== $target"
    start=$(date +%s)
    if make --no-print-directory "$target" THREADS="${THREADS:-8}" >"build/ci/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures="$failures $target"
        tail -n 40 "build/ci/$target.log"
    fi
    echo "$result $target ($(( $(date +%s) - start )) s)"
done

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
