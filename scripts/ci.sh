#!/bin/bash
# Landing checks: the bench from random starts, the proof of mutant 15, the flow through global
# placement with the floorplan check, equivalence and the early sign-off,
# then the flow to GDS, the whole sign-off run with the own checks on the
# routed layout, the hand-off bundle from that run, and the self-tests.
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

step bench-random make bench-random
step proof make proof-corner-clamp
step proof-selftest make proof-corner-clamp-selftest
step synthesis make synth
step placement make gpl
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest
step equivalence make equivalence
step equivalence-selftest make equivalence-selftest
step early make early
step layout make final
step signoff make signoff
step handoff make handoff
step own-checks-selftest make -k own-checks-selftest
step handoff-selftest make -k handoff-constraints-selftest handoff-pins-selftest

if [ ${#missed[@]} -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
