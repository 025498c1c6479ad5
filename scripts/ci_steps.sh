#!/usr/bin/env bash
# CI steps for rdo_ranker
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=()

# Run one step and count it
step() {
    local name="$1"
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== ci step $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "=== ci step $name: FAIL ($((SECONDS - start)) s), last lines:"
    fi
    tail -n 25 "build/ci/$name.log"
}

step model make model
step function signoff run signoff/rdo_ranker.toml --only lock,design,bench,mutants,coverage
step flow make flow-ci THREADS=8
step early bash -c 'signoff run signoff/rdo_ranker.toml --early "$(cat build/flow/ci_placed_db)"'
step floorplan make check-floorplan
step floorplan_bad_case make check-floorplan-bad
step reset_sim make reset-sim
step reset_sim_bad_case make reset-sim-bad
step views_bad_case make check-views-bad
step bench_figures_bad_case make bench-figures-bad

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
