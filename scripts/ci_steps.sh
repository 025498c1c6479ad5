#!/usr/bin/env bash
# CI steps for rdo_ranker
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
declare -A step_command step_after step_start step_done running
waiting=()
passed=0
failed=0
failed_steps=()
ci_start=$SECONDS

# Add a step with the steps it must wait for
add_step() {
    waiting+=("$1")
    step_after[$1]="$2"
    step_command[$1]="$3"
}

# Start every waiting step whose predecessors have finished
start_ready() {
    local name before ready
    local still_waiting=()
    for name in "${waiting[@]}"; do
        ready=1
        for before in ${step_after[$name]}; do
            [ -n "${step_done[$before]:-}" ] || ready=0
        done
        if [ "$ready" -eq 0 ]; then
            still_waiting+=("$name")
            continue
        fi
        echo "=== ci step: $name"
        step_start[$name]=$SECONDS

        # Give each step its own process group, which stop_steps kills as a whole
        setsid -w bash -c "${step_command[$name]}" > "build/ci/$name.log" 2>&1 &
        running[$!]=$name
    done
    waiting=("${still_waiting[@]}")
}

# Stop the running steps when CI itself is stopped
stop_steps() {
    local pid
    for pid in "${!running[@]}"; do
        kill -- "-$pid" 2> /dev/null
    done
    echo "ci: stopped"
    exit 1
}
trap stop_steps INT TERM

# Steps and the steps they wait for. Thread counts are fixed, so that the steps that
# run together stay within 15 cores and about 30 GB. early waits for function as well
# as for the flow, because it takes over the cores of function and both sign-off runs
# write to build/signoff/rdo_ranker. eco_function checks the patched copy of the ECO
# and writes to build/signoff/rdo_ranker_eco.
add_step model "" "make model"
add_step function "" "signoff run signoff/rdo_ranker.toml --only lock,design,bench,mutants,coverage -j 4"
add_step eco_function "" "make eco-source && signoff run signoff/rdo_ranker_eco.toml --only lock,design,bench,mutants,coverage -j 4"
add_step flow "" "make flow-ci THREADS=8"
add_step early "flow function" 'signoff run signoff/rdo_ranker.toml --early "$(cat build/flow/ci_placed_db)" -j 4'
add_step floorplan "flow" "make check-floorplan"
add_step floorplan_bad_case "" "make check-floorplan-bad"
add_step reset_sim_bad_case "" "make reset-sim-bad"
add_step views_bad_case "" "make check-views-bad"
add_step bench_figures_bad_case "" "make bench-figures-bad"
add_step lane_bench "" "make lane-bench THREADS=2"
add_step recurrence_runs "" "make recurrence-runs THREADS=2"
add_step recurrence_bad_case "" "make recurrence-check-bad THREADS=2"
add_step mutant_proofs "" "make mutant-proofs"
add_step mutant_proofs_bad_case "mutant_proofs" "make mutant-proofs-bad"
add_step regs_bench "" "make regs-bench THREADS=2"
add_step regs_bench_bad_case "" "make regs-bench-bad THREADS=2"
add_step lef_pins_bad_case "" "make lef-pins-bad"
add_step signoff_order "" "make signoff-order-test"
add_step signoff_order_bad_case "" "make signoff-order-test-bad"

# Take the netlist as the flow step left it. Without -o this make would rehash the
# synthesis inputs at the same time as the floorplan step's make does.
add_step reset_sim "flow" "make -o build/flow/synth/rdo_ranker.v reset-sim"
add_step clock_slew_bad_case "flow" "make -o build/flow/3_1_place_global.odb clock-slew-bad"

# Run the steps and report each one as it finishes
start_ready
while [ "${#running[@]}" -gt 0 ]; do
    finished_pid=""
    wait -n -p finished_pid "${!running[@]}"
    status=$?
    [ -n "$finished_pid" ] || continue
    name=${running[$finished_pid]}
    unset "running[$finished_pid]"
    step_done[$name]=1
    seconds=$((SECONDS - step_start[$name]))
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== ci step $name: PASS ($seconds s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "=== ci step $name: FAIL ($seconds s), last lines:"
    fi
    tail -n 25 "build/ci/$name.log"
    start_ready
done

# Count a step that never started as failed
for name in "${waiting[@]}"; do
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== ci step $name: FAIL, never started"
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: all steps took $((SECONDS - ci_start)) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
