#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Every system bench run in the four-state simulator
# ============================================================================
# Usage: scripts/run_bench.sh [OUT_DIR]. Prints one line a run and a tally.

cd "$(dirname "$0")/.."
out=${1:-build/bench}
mkdir -p "$out"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=$(grep -v '^//' tb/bench.f)
passed=0
failed=0
while read -r run; do
    [ -z "$run" ] && continue
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    poppy_args=(--threads 2 --top mie_tb rtl/*.v tb/macros/*.v -v "$kit" $bench $run +period_ns=0.833)
    if timeout 600 bash -c "$(make -s -f tools/tools.mk print-sim) \"\$@\"" _ "${poppy_args[@]}" > "$out/$name.log" 2>&1 \
        && grep -q "^BENCH PASS" "$out/$name.log"; then
        passed=$((passed + 1))
        echo "pass  $run"
    else
        failed=$((failed + 1))
        echo "FAIL  $run: $(grep -m1 -E 'ERROR|FAIL' "$out/$name.log" | cut -c1-140)"
    fi
done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
