#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off runs and own checks of both revisions
# ============================================================================

cd "$(dirname "$0")/.."
source scripts/steps.sh
mkdir -p build/signoff
cores="${SIGNOFF_CORES:-4}"

# Base revision
step "sign-off command"  signed_off build/signoff/full.log \
    signoff run signoff/pampas_mie.toml -j "$cores" --out build/signoff/full
step "floorplan, scan targets, utilization and outline" make check
step "routed layout, SLVT share, setup at SS and hold at FF" make route-check
step "clock insertion and skew" make check-clock
step "supply feed points" make power-sources-check
step "four-state reset check" make xcheck
step "scan shift through all 16 chains" make scan-sim
step "equivalence of the routed netlist" make equiv
step "ring reset run on the routed netlist" make gatesim-final

# ECO revision, on the base's routed database
step "ECO revision: sign-off command" signed_off build/signoff/eco_full.log \
    signoff run signoff/pampas_mie_eco.toml -j "$cores" --out build/signoff/eco_full
step "ECO revision: routed layout, SLVT share, setup at SS and hold at FF" make eco-route-check
step "ECO revision: clock insertion and skew" make eco-check-clock
step "ECO revision: four-state reset check" make eco-xcheck
step "ECO revision: scan shift through all 16 chains" make eco-scan-sim
step "ECO revision: equivalence with the patched RTL" make eco-equiv

tally
