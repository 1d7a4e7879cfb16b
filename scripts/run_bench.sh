#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Every system bench run in the four-state simulator
# ============================================================================
# Usage: scripts/run_bench.sh [OUT_DIR [DESIGN_JSON [SIM_TARGET]]]. Prints one
# line a run and a tally. The ECO revision runs with design_eco.json and the
# eco-sim target.

cd "$(dirname "$0")/.."
out=${1:-build/bench}
design=${2:-design.json}
target=${3:-sim}
mkdir -p "$out"
passed=0
failed=0
while read -r run; do
    [ -z "$run" ] && continue
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    if timeout 600 make -s "$target" SIM_ARGS="$run +period_ns=0.833" > "$out/$name.log" 2>&1 \
        && grep -q "^BENCH PASS" "$out/$name.log"; then
        passed=$((passed + 1))
        echo "pass  $run"
    else
        failed=$((failed + 1))
        echo "FAIL  $run: $(grep -m1 -E 'ERROR|FAIL' "$out/$name.log" | cut -c1-140)"
    fi
done < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
