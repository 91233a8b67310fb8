#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Runs every check of continuous integration
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Each step runs even after a failure, and the closing line counts them
steps=(check-grades check-grades-bad test-model unit bench bench-1066 place equivalence equivalence-bad early check-floorplan check-floorplan-bad drc-coverage-bad
       check-hold-buffers-bad mutants-queue)
passed=0
failed=0
for step in "${steps[@]}"; do
    echo "=== ci: $step"
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
    else
        echo "ci: step $step failed"
        failed=$((failed + 1))
    fi
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
