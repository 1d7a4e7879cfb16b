#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Full sign-off run and the project's own layout checks
# ============================================================================

cd "$(dirname "$0")/.."
source scripts/steps.sh
mkdir -p build/signoff

step "sign-off command"  signed_off build/signoff/full.log \
    signoff run signoff/pampas_mie.toml -j "${SIGNOFF_CORES:-2}" --out build/signoff/full
step "floorplan and scan targets" make check
step "routed layout"     make route-check
step "clock insertion and skew" make check-clock
step "supply feed points" make power-sources-check
step "four-state reset check" make xcheck
step "scan shift of the placed netlist" make scan-sim
step "equivalence of the routed netlist" make equiv
step "ring reset run on the routed netlist" make gatesim-final

tally
