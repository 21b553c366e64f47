#!/bin/bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# RELEASE 1.0

# Its synthesis, floorplan check, equivalence and early run are in make
# signoff. The own checks' self-tests need its placed design.

step bench-random make bench-random
step proof make proof-corner-clamp
step proof-selftest make proof-corner-clamp-selftest
step signoff-checks make signoff-ci
step placement make place
step own-checks-selftest make -k own-checks-selftest

# RELEASE 1.1

step eco1-status-proofs make proof-status-clear proof-status-reach
step eco1-status-proof-selftest make proof-status-clear-selftest
step eco1-clear-bound-proof make proof-status-bound
step eco1-clear-bound-proof-selftest make proof-status-bound-selftest
step eco1-powerup-proof make proof-bias-powerup
step eco1-powerup-proof-selftest make proof-bias-powerup-selftest
step eco1-signoff-checks make eco1-signoff-ci

# THE 1.2 GHZ GRADE
# Its synthesis, placement, equivalence and early run are in make signoff,
# and its bench from random starts is in make random-starts there, as ECO
# 1's is.

step g12-signoff-checks make g12-signoff-ci
step g12-bench-early-clear make g12-bench-early-clear
step g12-status-proofs make g12-status-proofs

# THE LOW-POWER GRADE

step g12lp-signoff-checks make g12lp-signoff-ci
step g12lp-gate-proof make proof-macro-gates
step g12lp-gate-proof-selftest make proof-macro-gates-selftest
step g12lp-gate-assertion-selftest make g12lp-gate-assertion-selftest
step g12lp-needed-banks-selftest make g12lp-needed-banks-selftest
step g12lp-duty make g12lp-duty
step g12lp-duty-selftest make macro-duty-selftest
step g12lp-synthesis make g12lp-synth
step g12lp-placement make g12lp-gpl
step g12lp-floorplan make g12lp-check-floorplan
step g12lp-floorplan-selftest make g12lp-check-floorplan-selftest
step g12lp-equivalence make g12lp-equivalence
step g12lp-equivalence-selftest make g12lp-equivalence-selftest
step g12lp-early make g12lp-early

if [ ${#missed[@]} -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
