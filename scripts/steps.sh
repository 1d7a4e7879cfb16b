# ============================================================================
# steps.sh
# Step runner and tally shared by CI and sign-off
# ============================================================================
# Every step runs even after a failure, so that one run shows them all.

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

# A sign-off run that may leave open items passes when its last line is not
# FAIL or ERROR
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    ! tail -n 1 "$log" | grep -Eq "SIGNOFF (FAIL|ERROR)"
}

# A full sign-off run passes only with SIGNOFF PASS
signed_off() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -q "SIGNOFF PASS"
}

tally() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
