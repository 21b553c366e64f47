#!/bin/bash
# Landing checks: sign-off's front-end groups, the flow through global
# placement, equivalence, the early sign-off and the floorplan check.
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

step signoff-front signoff run signoff/dms.toml --only "${SIGNOFF_FRONT:-lock,design,bench,coverage,mutants}" -j 8 --out build/signoff/ci_front
step synthesis make synth
step placement make gpl
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest
step equivalence make equivalence
step equivalence-selftest make equivalence-selftest
step early make early

if [ ${#missed[@]} -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
