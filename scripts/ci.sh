#!/bin/bash
# Landing checks: the bench from random starts, the proof of mutant 15, the flow through global
# placement with the floorplan check, equivalence and the early sign-off,
# then the flow to GDS, the whole sign-off run of release 1.0 with the own
# checks on its routed layout, its hand-off bundle, and the self-tests.
# ECO 1 follows: its patched bench from random starts, the patched
# synthesis, the ECO on the routed database, its equivalence proof with a
# self-test, and sign-off's lock, design and bench checks of dms-eco1. The
# whole sign-off of dms-eco1 and the bundle of release 1.1 run in make
# signoff and make handoff, outside CI.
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
step signoff make signoff-release
step handoff make handoff-1.0
step own-checks-selftest make -k own-checks-selftest
step handoff-selftest make -k handoff-constraints-selftest handoff-pins-selftest
step eco1-bench-random make eco1-bench-random
step eco1-synthesis make eco1-synth
step eco1-layout make eco1-final
step eco1-equivalence make eco1-equivalence
step eco1-equivalence-selftest make eco1-equivalence-selftest
step eco1-signoff make eco1-signoff-ci

if [ ${#missed[@]} -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
