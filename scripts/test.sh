#!/usr/bin/env bash
# The project's test command: model, job list, bench, coverage and mutants of
# the base and of the SATURATED ECO's patched copy, the flow
# through placement with its floorplan check, the early sign-off, and the
# scan shift and four-state simulations.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

fails() {
    ! "$@"
}

# model and schedule
step model python3 -m pytest -q model
step job-list python3 scripts/check_job_list.py
step job-list-bad fails python3 scripts/check_job_list.py tests/cases/job_list_bad.sv

# bench, coverage and mutants on the RTL
step function signoff run signoff/campbellite_chn.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/test-function

# the SATURATED ECO: bench, coverage and mutants on the patched copy
step eco-source make ECO=saturation_flag source
step function-sat signoff run signoff/campbellite_chn_sat.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/test-function-sat

# flow through placement, then its targets and the early sign-off
step place make place THREADS="$THREADS"
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-damaged
step early signoff run signoff/campbellite_chn.toml --early build/flow/campbellite_chn/3_place.odb -j "$THREADS"

# own simulations: scan shift on the placed netlist, four-state after reset
step scan-sim make scan-sim
step scan-sim-bad make scan-sim-damaged
step four-state make four-state-sim
step four-state-bad make four-state-sim-damaged
step four-state-sat make ECO=saturation_flag four-state-sim

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
