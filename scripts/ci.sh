#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count its outcome
step() {
    local name=$1
    shift
    echo "ci: ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: ${name}: PASS after $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: ${name}: FAIL after $((SECONDS - start)) s"
    fi
}

step function signoff run signoff/pcs_bank.toml --only lock,design,bench,coverage,mutants
step flow make pnr-pcs_lane-detail_place
step equivalence make equiv-lane EQUIV_LANE_NETLIST=build/pnr/pcs_lane/6_detail_place.v
step early-lane make early-lane
step early-bank make early-bank
step floorplan make check-floorplan-ci
step floorplan-bad-input make check-floorplan-test
step gate-proofs make check-gate-proofs
step gate-proofs-bad-input make check-gate-proofs-bad
step counter-skip make check-counter-skip
step counter-skip-bad-input make check-counter-skip-bad
step autoneg-early make check-autoneg-early
step autoneg-early-bad-input make check-autoneg-early-bad

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
