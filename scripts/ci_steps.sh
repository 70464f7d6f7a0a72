#!/usr/bin/env bash
# ==============================================================================
# ci_steps.sh   Run make targets in turn and tally the results
# ==============================================================================

set -u

passed=0
failed=0
missed=()
for target in "$@"; do
    echo "=== $target"
    if make --no-print-directory "$target"; then
        echo "=== $target: PASS"
        passed=$((passed + 1))
    else
        echo "=== $target: FAIL"
        failed=$((failed + 1))
        missed+=("$target")
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
