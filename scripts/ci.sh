#!/usr/bin/env bash
# Runs every CI step, prints one line per step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci/logs

steps=(
    "function-slice"
    "function-top"
)

passed=0
failed=0
for step in "${steps[@]}"; do
    log="build/ci/logs/${step}.log"
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    echo "ci: ${step} ${result} in $(( $(date +%s) - start )) s"
    tail -n 3 "$log" | sed 's/^/    /'
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
