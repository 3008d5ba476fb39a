#!/bin/sh
# Integration steps and their tally

failed=0
passed=0

# Run each step to its end, so that one failure does not hide another
for step in ci-function eco-function ring-bench eco-ring-bench ci-mutants flow ci-spares ci-early; do
    echo "ci: make $step"
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "ci: $step passed"
    else
        failed=$((failed + 1))
        echo "ci: $step FAILED"
    fi
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
