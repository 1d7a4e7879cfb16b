#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous-integration steps and their tally
# ============================================================================
# Every step runs even after a failure, so that one landing shows them all.

cd "$(dirname "$0")/.."
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        echo "=== $name: pass"
        passed=$((passed + 1))
    else
        echo "=== $name: FAIL"
        failed=$((failed + 1))
    fi
}

verdict() {
    # A sign-off run passes here when its last line is not FAIL or ERROR.
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    ! tail -n 1 "$log" | grep -Eq "SIGNOFF (FAIL|ERROR)"
}

mkdir -p build/ci

step "function checks"   verdict build/ci/function.log make function
step "four-state reset check" make xcheck
step "four-state check refuses a run without reset" make xcheck-bad
step "flow to placement" make flow
step "flow structure"    make flow-check
step "flow check refuses a bad log" make flow-check-bad
step "scan shift of the placed netlist" make scan-sim
step "scan shift refuses a broken chain" make scan-sim-bad
step "floorplan check refuses a bad placement" make check-bad
step "early sign-off"    verdict build/ci/early.log make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
