#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous-integration steps and their tally
# ============================================================================

cd "$(dirname "$0")/.."
source scripts/steps.sh
mkdir -p build/ci

step "function checks"   verdict build/ci/function.log make function
step "tamper cases fail on damaged copies of the walker" make tests-bad
step "ECO revision: function checks" verdict build/ci/eco_function.log make eco-function
step "ECO revision: patches refuse a changed context" make eco-src-bad
step "ECO revision: bench cases fail on the base RTL and damaged copies" make eco-tests-bad
step "ECO revision: port trace with base_rule set equals the base's" make eco-trace
step "port signature check refuses a wrong signature" make trace-signatures-bad
step "eight MAC lanes: line rate, held writes and MAC bursts" make bench-lanes8
step "four-state reset check" make xcheck
step "four-state check refuses a run without reset" make xcheck-bad
step "flow to placement" make flow
step "cells by unit"     make size
step "cell count refuses a register of no unit" make size-bad
step "flow structure"    make flow-check
step "flow check refuses a bad log" make flow-check-bad
step "flow check refuses an SLVT share over its limit" make slvt-check-bad
step "scan shift of the placed netlist" make scan-sim
step "scan shift refuses a broken chain" make scan-sim-bad
step "floorplan check refuses a bad placement" make check-bad
step "early sign-off"    verdict build/ci/early.log make early
step "flow through detailed routing" make finish
step "routed layout, setup at SS and hold at FF in both modes" make route-check
step "routed check refuses an unrouted net" make route-check-bad
step "routed check refuses negative or missing hold at FF" make hold-check-bad
step "equivalence of the routed netlist" make equiv
step "ring reset run on the routed netlist" make gatesim-final
step "routed netlist run refuses a damaged netlist" make gatesim-final-bad

tally
