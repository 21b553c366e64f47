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

# SIGN-OFF'S SOURCE CHECKS
# Lock, design, bench, coverage and mutants of the six levels with RTL of
# their own, three sign-off runs side by side, since each spends most of
# its time in single-threaded simulations.

step signoff-checks-1 make -j 3 --output-sync=target signoff-ci eco1-signoff-ci lite-signoff-ci
step signoff-checks-2 make -j 3 --output-sync=target g12-signoff-ci g12lp-signoff-ci eco2-signoff-ci

# RESETS AND THE HELD FIRST DESCRIPTOR
# The directed tests of the APB reset and of a first descriptor held for the
# bias on every level with RTL of its own, and their self-test on release
# 1.0's and 1.1's handshake before the mend.

step reset-cases make -j 3 --output-sync=target reset-cases reset-cases-eco1 reset-cases-g12 reset-cases-g12lp \
    reset-cases-eco2 reset-cases-lite
step reset-cases-selftest make reset-cases-selftest

# RELEASE 1.0

# Its synthesis, floorplan check, equivalence and early run are in make
# signoff. The own checks' self-tests need its placed design.

step bench-random make bench-random
step proof make proof-corner-clamp
step proof-selftest make proof-corner-clamp-selftest
step placement make place
step own-checks-selftest make -k own-checks-selftest

# RELEASE 1.1
# Its status proofs, on frozen RTL, are landing checks in make signoff.

# THE 1.2 GHZ GRADE
# Its synthesis, placement, equivalence and early run are in make signoff,
# and its bench from random starts is in make random-starts there, as ECO
# 1's is.

step g12-bench-early-clear make g12-bench-early-clear
step g12-status-proofs make g12-status-proofs

# THE LOW-POWER GRADE
# Its synthesis, placement, floorplan check, equivalence and early run are
# in make signoff, as the grade's are, and so are its gate proofs, gate
# checks' self-tests and duty count, on frozen RTL. The cost-reduced
# outline's placement below synthesizes it.

# THE COST-REDUCED OUTLINE
# Its RTL and bench are the low-power grade's, checked above. Its base
# layers are built, so its placement, floorplan check, placed equivalence
# and spare coverage are in make signoff; the early run places it.

step g12cr-signoff-checks make g12cr-signoff-ci
step g12cr-early make g12cr-early

# RELEASE 2.4
# Its bench, coverage and mutants in sign-off's source checks, the bench's
# self-test on release 2.3's RTL, synthesis, and the early run on its own
# placement. Its layout and landing checks are in make signoff.

step eco2-bench-selftest make eco2-bench-selftest
step eco2-synth make eco2-synth
step eco2-early make eco2-early

# THE DERIVATIVE WITH OTHER MEMORIES
# Its bench, coverage and mutants in sign-off's source checks, the bench's
# self-test on release 2.4's RTL, synthesis, placement and early run. Its
# layout and landing checks are in make signoff.

step lite-bench-selftest make lite-bench-selftest
step lite-synth make lite-synth
step lite-placement make lite-gpl
step lite-early make lite-early

if [ ${#missed[@]} -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
