#!/usr/bin/env bash
# ============================================================================
# run_wraps.sh
# The wraps bench run at several settings, and its table
# ============================================================================
# Usage: scripts/run_wraps.sh [JOBS]. Runs +test=wraps (tb/mie_tb.sv) with
# eight lanes in the base revision at three tree depths and L_min values,
# in the ECO revision under each ordering rule, and with four lanes in the
# base revision, for k = 2 to 16, 20, 24, 32 and 36 and each kind of loop
# in a simulation of its own. Then every L_min from 0 to 48 at depth 1 in
# the base revision with eight lanes, for k = 12 and 16 and all kinds in
# one simulation. JOBS (7) run at a time, of two threads each. Logs go to
# build/wraps, and scripts/wrap_table.py prints the table from them. Exits
# 1 if a run fails or the table cannot be made.

set -euo pipefail
cd "$(dirname "$0")/.."
jobs=${1:-7}
out=build/wraps
rm -rf "$out"
mkdir -p "$out"

make -s lanes8-rtl
make -s eco-src
mkdir -p "$out/eco_rtl"
cp build/pampas_mie_eco/src/rtl/*.v "$out/eco_rtl/"
sed -i 's/^\( *parameter MAC_LANES *= *\)4$/\18/' "$out/eco_rtl/pampas_mie.v"
if cmp -s build/pampas_mie_eco/src/rtl/pampas_mie.v "$out/eco_rtl/pampas_mie.v"; then
    echo "run_wraps: no MAC_LANES default of 4 to change in the ECO revision"
    exit 1
fi
base8="$(ls build/lanes8/rtl/*.v | tr '\n' ' ')"
eco8="$(ls "$out"/eco_rtl/*.v | tr '\n' ' ')"

# name, make target, lanes, arguments
runs=(
    "base_t1_l0    sim     8 +depth=1 +wrap_lmin=0"
    "base_t3_l24   sim     8 +depth=3 +wrap_lmin=24"
    "base_t7_l48   sim     8 +depth=7 +wrap_lmin=48"
    "eco_t2_l44_r0 eco-sim 8 +depth=2 +wrap_lmin=44 +base_rule=0"
    "eco_t2_l44_r1 eco-sim 8 +depth=2 +wrap_lmin=44 +base_rule=1"
    "base4_t1_l44  sim     4 +depth=1 +wrap_lmin=44"
)

{
    for run in "${runs[@]}"; do
        read -r name target lanes args <<< "$run"
        for kind in 0 1 2 3; do
            echo "$name $target $lanes $kind $args"
        done
    done
    for lmin in $(seq 0 48); do
        echo "lmin$lmin sim 8 0123 +depth=1 +wrap_lmin=$lmin +wrap_kmin=12 +wrap_kmax=16"
    done
} > "$out/jobs"

one() {
    local name=$1 target=$2 lanes=$3 kind=$4
    shift 4
    local files=() options=()
    if [ "$lanes" = 8 ]; then
        options=(SIM_OPTIONS="-G MAC_LANES=8")
        if [ "$target" = sim ]; then files=(RTL_FILES="$base8"); else files=(ECO_RTL_FILES="$eco8"); fi
    fi
    make -s "$target" "${files[@]}" "${options[@]}" \
        SIM_ARGS="+test=wraps +wrap_kinds=$kind $* +port_signature=print +period_ns=0.833" \
        > "$out/${name}_k$kind.log" 2>&1 || true
    if grep -q "^BENCH PASS" "$out/${name}_k$kind.log"; then
        echo "pass  $name kind $kind"
    else
        echo "FAIL  $name kind $kind: $(grep -m1 -E 'ERROR|FAIL' "$out/${name}_k$kind.log" | cut -c1-140)"
    fi
}
export -f one
export out base8 eco8

xargs -P "$jobs" -L 1 bash -c 'one "$@"' _ < "$out/jobs" | tee "$out/runs.txt"
if grep -q "^FAIL" "$out/runs.txt"; then
    echo "run_wraps: $(grep -c '^FAIL' "$out/runs.txt") runs failed"
    exit 1
fi
python3 scripts/wrap_table.py "$out"/*_k*.log | tee "$out/table.txt"
