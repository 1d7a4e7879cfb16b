# ============================================================================
# Makefile
# Synthesis and layout of pampas_mie
# ============================================================================

DESIGN     := pampas_mie
BUILD      ?= build/$(DESIGN)
RTL_FILES  ?= $(sort $(wildcard rtl/*.v))
STAMPS     := $(BUILD)/stamps
SETTINGS   := flow/settings.tcl
FUNC_SDC   := constraints/$(DESIGN)_func.sdc
SHIFT_SDC  := constraints/$(DESIGN)_shift.sdc

export FLOW_BUILD := $(BUILD)

include tools/tools.mk

.DEFAULT_GOAL := flow

.PHONY: flow synth floorplan pdn scan place image check check-bad size size-bad clean \
        flow-check flow-check-bad function eco-function early model ci \
        cts route eco finish gds layout check-clock check-clock-bad clock-path equiv sim xcheck xcheck-bad bench-quick tests-bad \
        image-final slvt-check-bad route-check route-check-bad hold-check-bad power-sources power-sources-check power-sources-check-bad signoff \
        views eco-views views-run eco-check-clock eco-route-check check-clock-run route-check-run bench-lanes8 bench-wraps lanes8-rtl synth-lanes8

flow: place image check

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage runs when the sum of its inputs' contents differs from its stamp, or
# its checkpoint is missing. An unchanged rerun of a stage leaves its
# successors alone when its checkpoint comes out the same.
#   stage NAME, INPUTS, CHECKPOINT, COMMAND
define stage
	@mkdir -p $(STAMPS) $(LOG_DIR)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$sum" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running, log in $(LOG_DIR)"; rm -f $(STAMPS)/$(1); start=$$(date +%s); \
	    if $(4); then \
	        echo "$$sum" > $(STAMPS)/$(1); echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -n 20 $(LOG_DIR)/$(1).log; echo "$(1): failed"; exit 1; \
	    fi; \
	fi
endef

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v

synth:
	$(call stage,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS) $(FUNC_SDC),$(SYNTH_NETLIST),\
	    $(call synth_run,$(BUILD)/synth,$(RTL_FILES)))

floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS) $(FUNC_SDC),\
	    $(BUILD)/floorplan.odb,$(call layout_run,floorplan))

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS),\
	    $(BUILD)/pdn.odb,$(call layout_run,pdn))

scan: pdn
	$(call stage,scan_swap,$(BUILD)/pdn.odb flow/scan_swap.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS),\
	    $(BUILD)/scan.odb,$(call layout_run,scan_swap))

place: scan
	$(call stage,place,$(BUILD)/scan.odb flow/place.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS) $(FUNC_SDC),\
	    $(BUILD)/place.odb,$(call layout_run,place))

cts: place
	$(call stage,cts,$(BUILD)/place.odb flow/cts.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS) $(FUNC_SDC),\
	    $(BUILD)/cts.odb,$(call layout_run,cts))

route: cts
	$(call stage,route,$(BUILD)/cts.odb flow/route.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS) $(FUNC_SDC),\
	    $(BUILD)/route.odb,$(call layout_run,route))

eco: route
	$(call stage,eco,$(BUILD)/route.odb flow/eco.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS) $(FUNC_SDC),\
	    $(BUILD)/eco.odb,$(call layout_run,eco))

finish: eco
	$(call stage,finish,$(BUILD)/eco.odb flow/finish.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS) $(FUNC_SDC),\
	    $(BUILD)/final.odb,$(call layout_run,finish))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Values of the layout settings, read by Tcl
setting = $(shell echo 'source $(SETTINGS); puts [join $(1)]' | FLOW_HOME=$(FLOW_HOME) tclsh)

GDS_ARGS = -rd tech=$(call setting,$$klayout_tech) \
           -rd 'lefs=$(call setting,[concat $$tech_lef $$cell_lefs $$macro_lefs])' \
           -rd 'gds=$(call setting,$$gds_files)' \
           -rd 'empty=$(call setting,$$gds_allow_empty)' \
           -rd def_file=$(BUILD)/final.def -rd top=$(DESIGN) -rd out=$(BUILD)/final.gds

gds: finish
	$(call stage,gds,$(BUILD)/final.def scripts/merge_gds.py $(SETTINGS),$(BUILD)/final.gds,\
	    klayout -zz -r scripts/merge_gds.py $(GDS_ARGS) > $(LOG_DIR)/gds.log 2>&1)

layout: gds check-clock

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS := $(BUILD)/views

# The LEF and each corner's timing model come from sessions of their own. The
# GDS, netlist and parasitics are linked, and the constraints copied as they
# stand.
views: finish gds
	@$(MAKE) --no-print-directory views-run

# The same views of the ECO revision, in build/pampas_mie_eco/views
eco-views: eco-gds
	@$(MAKE) --no-print-directory views-run BUILD=$(ECO_BUILD)

views-run:
	$(call stage,views_lef,$(BUILD)/final.odb flow/views.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS),\
	    $(VIEWS)/$(DESIGN).lef,$(call view_run,lef))
	$(call stage,views_slow,$(BUILD)/final.odb $(BUILD)/final.slow.spef flow/views.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS) $(FUNC_SDC),\
	    $(VIEWS)/$(DESIGN)_slow.lib,$(call view_run,slow))
	$(call stage,views_fast,$(BUILD)/final.odb $(BUILD)/final.fast.spef flow/views.tcl tools/tools.mk tools/hooks.tcl $(SETTINGS) $(FUNC_SDC),\
	    $(VIEWS)/$(DESIGN)_fast.lib,$(call view_run,fast))
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/
	ln -sfn ../final.gds        $(VIEWS)/$(DESIGN).gds
	ln -sfn ../final.v          $(VIEWS)/$(DESIGN).v
	ln -sfn ../final.slow.spef  $(VIEWS)/$(DESIGN)_slow.spef
	ln -sfn ../final.fast.spef  $(VIEWS)/$(DESIGN)_fast.spef

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

image: place
	$(call stage,image,$(BUILD)/place.def scripts/layout_image.tcl tools/tools.mk,\
	    $(BUILD)/$(DESIGN)_placed.png,$(call image_run,$(BUILD)/place.def,$(BUILD)/$(DESIGN)_placed.png))
	python3 scripts/png_shrink.py $(BUILD)/$(DESIGN)_placed.png $(BUILD)/$(DESIGN)_placed_small.png 2

# The routed layout with its signal and clock wires
image-final: finish
	$(call stage,image_final,$(BUILD)/final.def scripts/layout_image.tcl tools/tools.mk,\
	    $(BUILD)/$(DESIGN)_final.png,LAYOUT_WIRES=1 $(call image_run,$(BUILD)/final.def,$(BUILD)/$(DESIGN)_final.png))
	python3 scripts/png_shrink.py $(BUILD)/$(DESIGN)_final.png $(BUILD)/$(DESIGN)_final_small.png 2

check: place
	python3 scripts/check_floorplan.py $(BUILD)/place.def

# The same check on a placement with a scan chain cut, a macro turned away
# from the logic and the die's east edge moved, which it must refuse on each
check-bad: place
	python3 tests/cases/make_bad_floorplan.py $(BUILD)/place.def $(BUILD)/place_bad.def
	@if python3 scripts/check_floorplan.py $(BUILD)/place_bad.def > $(BUILD)/check_bad.log; then \
	    echo "check-bad: the damaged placement passed"; exit 1; \
	fi; \
	grep "^FAIL" $(BUILD)/check_bad.log; \
	for fault in "FAIL: die at" "FAIL: scan chain 3:" "FAIL: .*fakeram_256x128"; do \
	    grep -q "$$fault" $(BUILD)/check_bad.log || { echo "check-bad: no failure '$$fault'"; exit 1; }; \
	done; \
	echo "check-bad: the damaged placement was refused on each fault, as it must be"

# Insertion delay, skew and port registers of the final clock trees at SS
check-clock: finish
	@$(call clock_check_run,final); status=$$?; grep '^CLOCK' $(LOG_DIR)/check_clock.log; exit $$status

# The latest, a mean and the late registers' clock paths, stage by stage
clock-path: finish
	@$(call clock_path_run,final); status=$$?; grep '^CLKPATH' $(LOG_DIR)/clock_path.log; exit $$status

# The same checks on the ECO revision's layout, whose tree is the base's
eco-check-clock: eco-layout
	@$(MAKE) --no-print-directory check-clock-run BUILD=$(ECO_BUILD)

# The ECO stage's final router check stands where the check reads it, and its
# misses are listed under keys of their own
eco-route-check: eco-layout
	cp $(ECO_BUILD)/logs/eco_function_final_drc.rpt $(ECO_BUILD)/logs/final_drc.rpt
	@$(MAKE) --no-print-directory route-check-run BUILD=$(ECO_BUILD) FLOW_KEY_PREFIX=eco_flow_

check-clock-run:
	@$(call clock_check_run,final); status=$$?; grep '^CLOCK' $(LOG_DIR)/check_clock.log; exit $$status

# The same check with a skew limit below any tree's, which it must refuse
check-clock-bad: finish
	@if CLOCK_MAX_SKEW=1 $(call clock_check_run,final); then \
	    grep '^CLOCK' $(LOG_DIR)/check_clock.log; echo "check-clock-bad: a 1 ps skew limit passed"; exit 1; \
	else \
	    grep '^CLOCK' $(LOG_DIR)/check_clock.log; echo "check-clock-bad: the 1 ps skew limit was refused, as it must be"; \
	fi

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# The table of the specification, section 4.2, with the routed count where a
# routed netlist exists
size: synth
	python3 scripts/size_by_unit.py $(if $(wildcard $(BUILD)/final.v),--routed $(BUILD)/final.v) $(BUILD)/synth

# The same on a netlist with a walker register moved out of every unit, which
# it must refuse
size-bad: synth
	@mkdir -p $(BUILD)/size_bad
	cp $(BUILD)/synth/results.rpt $(BUILD)/size_bad/
	sed '0,/u_front\.u_walker\./s//u_front.u_stray./' $(BUILD)/synth/$(DESIGN).v > $(BUILD)/size_bad/$(DESIGN).v
	@grep -q 'u_front\.u_stray\.' $(BUILD)/size_bad/$(DESIGN).v || { echo "size-bad: nothing to damage"; exit 1; }
	@if python3 scripts/size_by_unit.py $(BUILD)/size_bad > /dev/null; then \
	    echo "size-bad: the damaged netlist passed"; exit 1; \
	else \
	    echo "size-bad: the damaged netlist was refused, as it must be"; \
	fi

# ----------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# ----------------------------------------------------------------------------

EQ_DIR := $(BUILD)/equiv

# The scan outputs, which the RTL ties low, leave both designs; scan_en is
# held low by the job
equiv: finish
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(LOG_DIR)
	$(call equiv_ref,$(EQ_DIR)/in/ref.v,$(RTL_FILES)) > $(LOG_DIR)/equiv_ref.log 2>&1
	python3 scripts/drop_ports.py $(BUILD)/final.v $(EQ_DIR)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed 's|LIB_DIR|$(call setting,$$lib_dir)|g' $(EQ_JOB) > $(EQ_DIR)/job.yaml
	@$(call equiv_run,$(EQ_DIR))

# ----------------------------------------------------------------------------
# Proofs of the mutant survivors
# ----------------------------------------------------------------------------

# Each survivor is proved at its own level: a module of the RTL, or a wrapper
# in tests/mutants that holds what the enclosing logic guarantees. The
# mutated copy is made by tests/mutants/survivors.py from the RTL.
SURVIVOR_DIR    := $(BUILD)/survivors
SURVIVORS       := 6 10 90 92
SURVIVOR_BUDGET ?= 900

LEVEL_6_TOP     := mie_request_pipe
LEVEL_6_FILES   := rtl/mie_request_pipe.v rtl/mie_clock_gate.v
LEVEL_10_TOP    := mie_hash_slot
LEVEL_10_FILES  := tests/mutants/hash_slot.v rtl/mie_hash_lanes.v rtl/mie_clmul64.v rtl/mie_clmul32.v \
                   rtl/mie_gf64_reduce.v rtl/mie_clock_gate.v
LEVEL_90_TOP    := mie_victim_pins
LEVEL_90_FILES  := tests/mutants/victim_pins.v rtl/mie_meta_cache.v rtl/mie_sram_128x64.v rtl/mie_sram_256x128.v
LEVEL_92_TOP    := mie_walker
LEVEL_92_FILES  := rtl/mie_walker.v rtl/mie_clock_gate.v
LEVEL_bad_TOP   := $(LEVEL_90_TOP)
LEVEL_bad_FILES := $(LEVEL_90_FILES)

.PHONY: survivor-proofs survivor-proofs-bad $(addprefix survivor-proof-,$(SURVIVORS) bad)

$(addprefix survivor-proof-,$(SURVIVORS) bad): survivor-proof-%:
	rm -rf $(SURVIVOR_DIR)/$*
	mkdir -p $(SURVIVOR_DIR)/$*/in
	python3 tests/mutants/survivors.py $* $(SURVIVOR_DIR)/$*/mutant $(LEVEL_$*_FILES) > $(SURVIVOR_DIR)/$*/mutant.f
	@$(call mutant_synth,$(SURVIVOR_DIR)/$*,$(LEVEL_$*_TOP))
	@$(call mutant_ref,$(SURVIVOR_DIR)/$*,$(LEVEL_$*_TOP),$(LEVEL_$*_FILES))
	@$(call mutant_job,$(SURVIVOR_DIR)/$*,$(LEVEL_$*_TOP),$(SURVIVOR_BUDGET))
	@$(call mutant_run,$(SURVIVOR_DIR)/$*)

# Every proof runs, and the target fails unless each one passes
survivor-proofs:
	@failed=""; \
	for name in $(SURVIVORS); do \
	    $(MAKE) --no-print-directory survivor-proof-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "survivor-proofs: not proved:$$failed"; exit 1; fi; \
	echo "survivor-proofs: all proved"

# A mutant that the bench catches, at the level of survivor 90: the round-robin
# search ignores pins. The checker must find it not equivalent.
survivor-proofs-bad:
	-@$(MAKE) --no-print-directory survivor-proof-bad
	@status=$$(cat $(SURVIVOR_DIR)/bad/status 2>/dev/null); \
	if [ "$$status" = 1 ]; then \
	    echo "survivor-proofs-bad: the caught mutant was refused, as it must be"; \
	else \
	    echo "survivor-proofs-bad: the caught mutant was not refused (exit $${status:-none})"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# CI checks of the layout
# ----------------------------------------------------------------------------

flow-check: place
	@mkdir -p $(LOG_DIR)
	CHECK_STAGE=place $(call layout_run,check)
	cp $(LOG_DIR)/check.log $(LOG_DIR)/check_place.log
	python3 scripts/check_flow.py $(LOG_DIR)/check_place.log signoff/pending

# The same verdict on a log with two illegal macros, which it must refuse
flow-check-bad: flow-check
	sed 's/^CHECK illegal_macros 0$$/CHECK illegal_macros 2/' $(LOG_DIR)/check_place.log > $(LOG_DIR)/check_bad.log
	@if python3 scripts/check_flow.py $(LOG_DIR)/check_bad.log signoff/pending; then \
	    echo "flow-check-bad: the damaged log passed"; exit 1; \
	else \
	    echo "flow-check-bad: the damaged log was refused, as it must be"; \
	fi
	sed 's/^CHECK setup_wns .*/CHECK setup_wns -50.0/' $(LOG_DIR)/check_place.log > $(LOG_DIR)/check_slack_bad.log
	@grep -q '^CHECK setup_allowance ' $(LOG_DIR)/check_slack_bad.log || { echo "flow-check-bad: no setup allowance"; exit 1; }
	@if python3 scripts/check_flow.py $(LOG_DIR)/check_slack_bad.log signoff/pending; then \
	    echo "flow-check-bad: a placement 50 ps short passed"; exit 1; \
	else \
	    echo "flow-check-bad: a placement 50 ps short was refused, as it must be"; \
	fi

# The same verdict on a log whose SLVT share is over the limit
slvt-check-bad: flow-check
	sed 's/^CHECK slvt_share .*/CHECK slvt_share 0.3000/' $(LOG_DIR)/check_place.log > $(LOG_DIR)/check_slvt_bad.log
	@grep -q '^CHECK slvt_share 0.3000$$' $(LOG_DIR)/check_slvt_bad.log || { echo "slvt-check-bad: nothing to damage"; exit 1; }
	@if python3 scripts/check_flow.py $(LOG_DIR)/check_slvt_bad.log signoff/pending; then \
	    echo "slvt-check-bad: the damaged log passed"; exit 1; \
	else \
	    echo "slvt-check-bad: the damaged log was refused, as it must be"; \
	fi

# The routed stage: nets without wires, router markers, setup at SS, and hold
# at FF in a session of each mode with that corner alone, as sign-off times it
route-check: finish
	@$(MAKE) --no-print-directory route-check-run

route-check-run:
	@mkdir -p $(LOG_DIR)
	CHECK_STAGE=final $(call layout_run,check)
	$(call hold_check_run,func)
	$(call hold_check_run,shift)
	cat $(LOG_DIR)/check.log $(LOG_DIR)/check_hold_func.log $(LOG_DIR)/check_hold_shift.log > $(LOG_DIR)/check_final.log
	python3 scripts/check_flow.py $(LOG_DIR)/check_final.log signoff/pending $(FLOW_KEY_PREFIX)

# The same verdict on a log with an unrouted net, which it must refuse
route-check-bad: route-check
	sed 's/^CHECK unrouted_nets 0$$/CHECK unrouted_nets 1/' $(LOG_DIR)/check_final.log > $(LOG_DIR)/check_final_bad.log
	@grep -q '^CHECK unrouted_nets 1$$' $(LOG_DIR)/check_final_bad.log || { echo "route-check-bad: nothing to damage"; exit 1; }
	@if python3 scripts/check_flow.py $(LOG_DIR)/check_final_bad.log signoff/pending; then \
	    echo "route-check-bad: the damaged log passed"; exit 1; \
	else \
	    echo "route-check-bad: the damaged log was refused, as it must be"; \
	fi

# The same verdict on a session of mode func whose SDC copy raises the hold
# uncertainty from 8 to 30 ps, and on a log without the worst hold slack of
# mode shift. Each must be refused for its own fault, with no pending rows.
hold-check-bad: route-check
	sed 's/^set_clock_uncertainty -hold  8 /set_clock_uncertainty -hold  30 /' $(FUNC_SDC) > $(LOG_DIR)/hold_bad.sdc
	@grep -q '^set_clock_uncertainty -hold  30 ' $(LOG_DIR)/hold_bad.sdc || { echo "hold-check-bad: nothing to damage"; exit 1; }
	HOLD_SDC=$(LOG_DIR)/hold_bad.sdc $(call hold_check_run,func,check_hold_bad)
	cat $(LOG_DIR)/check.log $(LOG_DIR)/check_hold_bad.log $(LOG_DIR)/check_hold_shift.log > $(LOG_DIR)/check_final_hold_bad.log
	grep -v '^CHECK hold_wns shift ' $(LOG_DIR)/check_final.log > $(LOG_DIR)/check_final_hold_missing.log
	@for case in "hold_bad:hold slack func: WNS -" "hold_missing:hold slack shift: missing figure"; do \
	    log=$(LOG_DIR)/check_final_$${case%%:*}.log; fault=$${case#*:}; \
	    if python3 scripts/check_flow.py $$log /dev/null > $$log.verdict; then \
	        echo "hold-check-bad: $$log passed"; exit 1; \
	    fi; \
	    grep "^FAIL" $$log.verdict; \
	    grep -q "^FAIL  $$fault" $$log.verdict || { echo "hold-check-bad: no failure '$$fault'"; exit 1; }; \
	done; \
	echo "hold-check-bad: the raised uncertainty and the missing figure were refused, as they must be"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# The feed points of the sign-off configuration follow the M9 straps
power-sources: finish
	python3 scripts/power_sources.py $(BUILD)/final.def $(SIGNOFF_CFG)

power-sources-check: finish
	python3 scripts/power_sources.py $(BUILD)/final.def $(SIGNOFF_CFG) --check

# The same check on a configuration with one point moved, which it must refuse
power-sources-check-bad: finish
	@mkdir -p $(LOG_DIR)
	sed '0,/\["M9", \([0-9]\)/s//["M9", 9\1/' $(SIGNOFF_CFG) > $(LOG_DIR)/power_bad.toml
	@if cmp -s $(SIGNOFF_CFG) $(LOG_DIR)/power_bad.toml; then echo "power-sources-check-bad: nothing to damage"; exit 1; fi
	@if python3 scripts/power_sources.py $(BUILD)/final.def $(LOG_DIR)/power_bad.toml --check; then \
	    echo "power-sources-check-bad: the moved point passed"; exit 1; \
	else \
	    echo "power-sources-check-bad: the moved point was refused, as it must be"; \
	fi

# ----------------------------------------------------------------------------
# Sign-off command and models
# ----------------------------------------------------------------------------

SIGNOFF_CFG   := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
FUNCTION_ONLY ?= lock,design,bench,coverage,mutants

function:
	signoff run $(SIGNOFF_CFG) --only $(FUNCTION_ONLY) -j $(SIGNOFF_CORES) --out build/signoff/function

ECO_SIGNOFF_CFG := signoff/pampas_mie_eco.toml
FLOW_KEY_PREFIX ?= flow_

eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CFG) --only $(FUNCTION_ONLY) -j $(SIGNOFF_CORES) --out build/signoff/eco_function

early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/place.def -j $(SIGNOFF_CORES) --out build/signoff/early

# Both revisions to GDS with their views, then each full sign-off run and the
# project's own checks, each of which runs even when another fails
signoff: gds views eco-gds eco-views
	SIGNOFF_CORES=$(SIGNOFF_CORES) bash scripts/signoff.sh

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

BENCH_FILES := $(shell grep -v '^//' tb/bench.f)
SIM_TOP     ?= mie_tb
SIM_FILES   ?= $(RTL_FILES) $(wildcard tb/macros/*.v) $(BENCH_FILES)
SIM_ARGS    ?= +test=workload +period_ns=0.833

# One simulation; scripts name the top, files and plusargs
sim:
	@$(call sim_run,$(SIM_TOP),$(SIM_FILES),$(SIM_ARGS))

# No control output is unknown after reset, in four states
xcheck:
	$(call sim_run,xcheck_tb,$(RTL_FILES) $(wildcard tb/macros/*.v) tests/xcheck/xcheck_tb.sv,)

# The same without a reset, which it must refuse
xcheck-bad:
	@if $(call sim_run,xcheck_tb,$(RTL_FILES) $(wildcard tb/macros/*.v) tests/xcheck/xcheck_tb.sv,+no_reset); then \
	    echo "xcheck-bad: outputs known without a reset"; exit 1; \
	else \
	    echo "xcheck-bad: unknown outputs found without a reset, as they must be"; \
	fi

# ----------------------------------------------------------------------------
# Scan shift of the placed netlist
# ----------------------------------------------------------------------------

SCAN_DIR     := build/scan_sim
SCAN_NETLIST := $(BUILD)/place.v
SCAN_PACKAGE := $(SCAN_DIR)/scan_chain_pkg.sv
SCAN_MODELS  := $(GATE_CELL_MODELS) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
SCAN_FILES   := $(wildcard tb/macros/*.v) $(SCAN_PACKAGE) tests/scan/scan_shift_tb.sv
SCAN_SEED    ?= 1
SCAN_BROKEN  := 3

.PHONY: place-netlist scan-chains scan-sim scan-sim-bad

scan-sim scan-sim-bad: SIM_CELL_MODELS = $(SCAN_MODELS)
scan-sim scan-sim-bad: SIM_OPTIONS = $(GATE_SIM_OPTIONS)

# The netlist only reads place.odb, so it leaves the place target alone
place-netlist:
	$(call stage,netlist,$(BUILD)/place.odb flow/netlist.tcl tools/tools.mk,$(SCAN_NETLIST),\
	    $(call layout_run,netlist))

# The kit models only the R cells. The L and SL cells have the same logic, so
# their models are the R models under their own names.
$(SCAN_DIR)/cells_%.v: $(GATE_CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

scan-chains: place-netlist $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $(LOG_DIR)/place.log $(SCAN_PACKAGE)

scan-sim: scan-chains
	$(call sim_run,scan_shift_tb,$(SCAN_FILES) $(SCAN_NETLIST),+seed=$(SCAN_SEED))

# The same on a copy with one scan input tied low, which must fail in that
# chain alone
scan-sim-bad: scan-chains
	sed "s/(scan_in\[$(SCAN_BROKEN)\])/(1'b0)/" $(SCAN_NETLIST) > $(SCAN_DIR)/place_bad.v
	@grep -q "(1'b0)" $(SCAN_DIR)/place_bad.v || { echo "scan-sim-bad: scan_in[$(SCAN_BROKEN)] not found"; exit 1; }
	@if $(call sim_run,scan_shift_tb,$(SCAN_FILES) $(SCAN_DIR)/place_bad.v,+seed=$(SCAN_SEED)) \
	        > $(SCAN_DIR)/scan_sim_bad.log 2>&1; then \
	    echo "scan-sim-bad: the broken chain shifted clean"; exit 1; \
	elif grep -q "^15 passed, 1 failed" $(SCAN_DIR)/scan_sim_bad.log && \
	     grep -q "SCAN chain $(SCAN_BROKEN) FAILED" $(SCAN_DIR)/scan_sim_bad.log; then \
	    grep "passed\|FAILED" $(SCAN_DIR)/scan_sim_bad.log; \
	    echo "scan-sim-bad: chain $(SCAN_BROKEN) was refused, as it must be"; \
	else \
	    tail -n 20 $(SCAN_DIR)/scan_sim_bad.log; echo "scan-sim-bad: the simulation failed otherwise"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Routed netlist in the four-state simulator
# ----------------------------------------------------------------------------

# The bench's ring reset run on the final netlist in four states, beside the
# sign-off command's gate simulation, which once failed that run on a race in
# the bench
GATE_DIR   := build/gate_sim
GATE_FILES := $(wildcard tb/macros/*.v) $(BENCH_FILES)
GATE_ARGS  := +test=reset_ring +seed=1 +period_ns=0.833

.PHONY: gatesim-final gatesim-final-bad

gatesim-final gatesim-final-bad: SIM_CELL_MODELS = $(SCAN_MODELS)
gatesim-final gatesim-final-bad: SIM_OPTIONS = $(GATE_SIM_OPTIONS)

gatesim-final: finish $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	@mkdir -p $(GATE_DIR)
	$(call sim_run,$(SIM_TOP),$(GATE_FILES) $(BUILD)/final.v,$(GATE_ARGS)) > $(GATE_DIR)/final.log 2>&1; \
	    status=$$?; grep "^test\|^reset_ring\|^BENCH\|^ERROR" $(GATE_DIR)/final.log | head -n 20; \
	    [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(GATE_DIR)/final.log

# The same run on a copy whose ring output valid register is tied low, which
# must fail
gatesim-final-bad: finish $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	@mkdir -p $(GATE_DIR)
	sed '/u_ring_node.ring_out_valid\$$_DFF_P_ /,/;/ s/\.D([^)]*)/.D(1'"'"'b0)/' $(BUILD)/final.v > $(GATE_DIR)/final_bad.v
	@if cmp -s $(BUILD)/final.v $(GATE_DIR)/final_bad.v; then echo "gatesim-final-bad: nothing to damage"; exit 1; fi
	@if $(call sim_run,$(SIM_TOP),$(GATE_FILES) $(GATE_DIR)/final_bad.v,$(GATE_ARGS)) > $(GATE_DIR)/bad.log 2>&1 && \
	    grep -q "^BENCH PASS" $(GATE_DIR)/bad.log; then \
	    echo "gatesim-final-bad: the damaged netlist passed"; exit 1; \
	else \
	    grep -m 3 "ERROR\|FAIL" $(GATE_DIR)/bad.log; echo "gatesim-final-bad: the damaged netlist failed, as it must"; \
	fi

# Every bench run in the four-state simulator
bench-quick:
	bash scripts/run_bench.sh

# The lanes run with eight MAC lanes, which must reach 0.98 of one line per
# cycle. The engine is a copy of the RTL with its default lane count changed,
# since the bench may not override it, and the bench's own MAC_LANES sets the
# bound. The port signatures hold for four lanes, so this run prints its own.
LANES8_LOG := build/bench_lanes8.log
LANES8_RTL := build/lanes8/rtl

lanes8-rtl:
	@rm -rf $(LANES8_RTL) && mkdir -p $(LANES8_RTL) && cp $(RTL_FILES) $(LANES8_RTL)/
	@sed -i 's/^\( *parameter MAC_LANES *= *\)4$$/\18/' $(LANES8_RTL)/pampas_mie.v
	@if cmp -s rtl/pampas_mie.v $(LANES8_RTL)/pampas_mie.v; then \
	    echo "lanes8-rtl: no MAC_LANES default of 4 to change"; exit 1; \
	fi

bench-lanes8: lanes8-rtl
	@$(MAKE) -s sim RTL_FILES="$$(ls $(LANES8_RTL)/*.v | tr '\n' ' ')" SIM_OPTIONS="$(call sim_parameter,MAC_LANES,8)" \
	    SIM_ARGS="+test=lanes +period_ns=0.833 +port_signature=print" > $(LANES8_LOG) 2>&1; \
	grep "^lanes\|^ERROR\|^BENCH" $(LANES8_LOG); grep -q "^BENCH PASS" $(LANES8_LOG)

# The loss at each wrap of a loop of requests, for the block specification,
# section 4.1: every start and end in a group, with eight lanes at several
# settings and in both revisions, and with four lanes (scripts/run_wraps.sh)
bench-wraps:
	bash scripts/run_wraps.sh

# Synthesis of the same copy, for the eight-lane configuration's cell count
# and area; it is not laid out, and synthesis slacks come before any repair
synth-lanes8: lanes8-rtl
	@$(MAKE) --no-print-directory synth BUILD=build/lanes8 RTL_FILES="$$(ls $(LANES8_RTL)/*.v | tr '\n' ' ')"
	@for lanes in 4 8; do \
	    report=$$([ $$lanes = 4 ] && echo build/$(DESIGN)/synth/results.rpt || echo build/lanes8/synth/results.rpt); \
	    [ -s $$report ] || { echo "synth-lanes8: no $$report"; exit 1; }; \
	    awk -v lanes=$$lanes '$$1 == "cells" || $$1 == "registers" || $$1 == "area" { v[$$1] = $$2 } \
	        END { if (!("cells" in v) || !("area" in v)) exit 1; \
	              printf "synth-lanes8: %d lanes, %d cells, %d registers, %.0f um2 of cells\n", lanes, v["cells"], v["registers"], v["area"] }' $$report \
	        || { echo "synth-lanes8: no cell count in $$report"; exit 1; }; \
	done

# The tamper run on damaged copies of the walker, each of which must fail
# with a message of its own
tests-bad:
	bash scripts/tests_bad.sh

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Port signatures
# ----------------------------------------------------------------------------

# The bench signs every handshake on the ports and compares the signature with
# the one that tb/mie_port_signatures.svh gives its run. The sign-off command
# runs the bench in Verilator, whose random numbers differ from the four-state
# simulator's, so each run is made in both and the file has a column for each.
SIGNATURE_FILE := tb/mie_port_signatures.svh
SIGNATURE_BAD  := build/signatures_bad
VL_BENCH       := build/bench_vl

# The test tasks verilate into one C++ file of over 30 MB, which the compiler
# took more than half an hour to optimize, so nothing is optimized
VL_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              --x-initial unique --x-assign unique -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# vl_build DIR, FILES, INCLUDE_DIR: the bench as one program, with its log
vl_build = rm -rf $(1) && verilator $(VL_OPTIONS) --Mdir $(1) --top-module $(SIM_TOP) -o bench -I$(3) \
               $(2) -v $(KIT_CELL_MODELS) > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }

.PHONY: trace-signatures trace-signatures-bad

trace-signatures:
	$(call vl_build,$(VL_BENCH),$(SIM_FILES),tb)
	python3 scripts/port_signatures.py --design design.json --sim-target sim --verilated $(VL_BENCH)/bench \
	    --target trace-signatures --logs build/signatures $(SIGNATURE_FILE)

# A copy of the bench whose workload signatures are one bit off, which the
# workload run must refuse
trace-signatures-bad:
	rm -rf $(SIGNATURE_BAD) && mkdir -p $(SIGNATURE_BAD)/tb
	cp $(BENCH_FILES) $(SIGNATURE_FILE) $(SIGNATURE_BAD)/tb/
	sed -i "/\"test=workload /s/\(32'h[0-9a-f]*\)/\1 ^ 32'd1/" $(SIGNATURE_BAD)/$(SIGNATURE_FILE)
	@if cmp -s $(SIGNATURE_FILE) $(SIGNATURE_BAD)/$(SIGNATURE_FILE); then \
	    echo "trace-signatures-bad: no workload signature to change"; exit 1; \
	fi
	@$(MAKE) -s sim SIM_FILES="$(RTL_FILES) $(wildcard tb/macros/*.v) $(addprefix $(SIGNATURE_BAD)/,$(BENCH_FILES))" \
	    SIM_ARGS="+test=workload +period_ns=0.833" > $(SIGNATURE_BAD)/workload.log 2>&1; \
	if grep -q "^BENCH PASS" $(SIGNATURE_BAD)/workload.log; then \
	    echo "trace-signatures-bad: the wrong signature passed"; exit 1; \
	elif grep -q "^ERROR signature .*, expected " $(SIGNATURE_BAD)/workload.log; then \
	    grep "^ERROR signature" $(SIGNATURE_BAD)/workload.log; \
	    echo "trace-signatures-bad: the wrong signature was refused, as it must be"; \
	else \
	    tail -n 20 $(SIGNATURE_BAD)/workload.log; echo "trace-signatures-bad: the run failed otherwise"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

# The ECO revision is the base sources with eco/rtl.patch and eco/tb.patch
# applied to a copy in build/pampas_mie_eco/src. To change a patch, run make
# eco-src, edit the copy, run make eco-patches, and commit both patches. The
# copy is rebuilt only when a patch or a base source changes, so edits in it
# survive the simulation targets until then.
ECO_DESIGN   := pampas_mie_eco
ECO_BUILD    := build/$(ECO_DESIGN)
ECO_SRC      := $(ECO_BUILD)/src
ECO_STAMP    := $(ECO_SRC)/.applied
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_BASE     := $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/*.f tb/macros/*.v) $(shell find tests -type f 2>/dev/null)
ECO_PATCH    = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$(1)

.PHONY: eco-src eco-src-bad eco-patches eco-sim eco-xcheck eco-xcheck-bad eco-bench eco-tests-bad eco-trace eco-trace-bad \
        eco-trace-signatures

eco-src: $(ECO_STAMP)

# Offsets count as a failure too, since the base sources are frozen
$(ECO_STAMP): $(ECO_PATCHES) $(ECO_BASE)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	@for part in $(ECO_PATCHES); do \
	    grep -q '^--- ' $$part || { echo "eco-src: $$part changes nothing"; continue; }; \
	    if ! $(call ECO_PATCH,$$part) > $(ECO_BUILD)/$$(basename $$part).log 2>&1 || \
	       grep -q 'offset\|fuzz\|FAILED\|reversed' $(ECO_BUILD)/$$(basename $$part).log; then \
	        cat $(ECO_BUILD)/$$(basename $$part).log; echo "eco-src: $$part does not apply cleanly"; \
	        rm -rf $(ECO_SRC); exit 1; \
	    fi; \
	    echo "eco-src: $$part applied"; \
	done
	touch $@

# The same with one context line of the RTL patch changed, which must fail
eco-src-bad:
	@mkdir -p $(ECO_BUILD)
	awk '/^@@/ { hunk = 1 } hunk && !done && /^ .*[a-z]/ { sub(/[a-z]/, "X"); done = 1 } { print }' \
	    eco/rtl.patch > $(ECO_BUILD)/rtl_bad.patch
	@if cmp -s eco/rtl.patch $(ECO_BUILD)/rtl_bad.patch; then echo "eco-src-bad: nothing to damage"; exit 1; fi
	@if $(MAKE) -s eco-src ECO_SRC=$(ECO_BUILD)/bad_src ECO_PATCHES="$(ECO_BUILD)/rtl_bad.patch eco/tb.patch"; then \
	    echo "eco-src-bad: the damaged patch applied"; exit 1; \
	else \
	    echo "eco-src-bad: the damaged patch was refused, as it must be"; \
	fi

ECO_TB_PATCH = python3 scripts/eco_patch.py $(ECO_SRC) eco/tb.patch \
                   "ECO revision $(ECO_DESIGN): testbench patch against the base revision $(DESIGN)." tb tests

eco-patches:
	python3 scripts/eco_patch.py $(ECO_SRC) eco/rtl.patch \
	    "ECO revision $(ECO_DESIGN): RTL patch against the base revision $(DESIGN)." rtl
	$(ECO_TB_PATCH)

# Recursive, so that the copy's files are listed after eco-src has made it
ECO_RTL_FILES   = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(shell grep -v '^//' $(ECO_SRC)/tb/bench.f))
ECO_SIM_FILES   = $(ECO_RTL_FILES) $(wildcard tb/macros/*.v) $(ECO_BENCH_FILES)

eco-sim: eco-src
	@$(call sim_run,$(SIM_TOP),$(ECO_SIM_FILES),$(SIM_ARGS))

eco-xcheck: eco-src
	$(call sim_run,xcheck_tb,$(ECO_RTL_FILES) $(wildcard tb/macros/*.v) $(ECO_SRC)/tests/xcheck/xcheck_tb.sv,)

# The same without a reset, which it must refuse
eco-xcheck-bad: eco-src
	@if $(call sim_run,xcheck_tb,$(ECO_RTL_FILES) $(wildcard tb/macros/*.v) $(ECO_SRC)/tests/xcheck/xcheck_tb.sv,+no_reset); then \
	    echo "eco-xcheck-bad: outputs known without a reset"; exit 1; \
	else \
	    echo "eco-xcheck-bad: unknown outputs found without a reset, as they must be"; \
	fi

# Every run of design_eco.json on the patched copy
eco-bench: eco-src
	bash scripts/run_bench.sh $(ECO_BUILD)/bench design_eco.json eco-sim

# The ECO bench run on the base RTL and on damaged copies of the ECO RTL,
# each of which must fail with its own message
eco-tests-bad: eco-src
	bash scripts/eco_tests_bad.sh

# With base_rule set, the ECO revision's ports must equal the base
# revision's, cycle for cycle. Both run the patched bench.
ECO_TRACE_RUNS := workload order random_1 random_2
ECO_TRACE_ARGS_workload := +test=workload
ECO_TRACE_ARGS_order    := +test=order
ECO_TRACE_ARGS_random_1 := +test=random +seed=1 +depth=7
ECO_TRACE_ARGS_random_2 := +test=random +seed=2 +depth=2

eco-trace: eco-src
	@for name in $(ECO_TRACE_RUNS); do \
	    case $$name in \
	        workload) args="$(ECO_TRACE_ARGS_workload)";; order) args="$(ECO_TRACE_ARGS_order)";; \
	        random_1) args="$(ECO_TRACE_ARGS_random_1)";; random_2) args="$(ECO_TRACE_ARGS_random_2)";; \
	    esac; \
	    printf '%-9s ' $$name; \
	    python3 scripts/trace_compare.py --bench $(ECO_SRC) --out $(ECO_BUILD)/trace/$$name \
	        --run "$$args +base_rule=1 +period_ns=0.833" $(CURDIR) $(ECO_SRC) || exit 1; \
	done

# The ECO bench's own port signatures, written into the patched copy and
# carried by eco/tb.patch. The base rule runs of eco-trace are added, and each
# must give the base signature of its run.
ECO_SIGNATURE_FILE := $(ECO_SRC)/tb/mie_port_signatures_eco.svh
ECO_VL_BENCH       := $(ECO_BUILD)/bench_vl

eco-trace-signatures: eco-src
	$(call vl_build,$(ECO_VL_BENCH),$(ECO_SIM_FILES),$(ECO_SRC)/tb)
	python3 scripts/port_signatures.py --design design_eco.json --sim-target eco-sim \
	    --verilated $(ECO_VL_BENCH)/bench --target eco-trace-signatures --logs $(ECO_BUILD)/signatures \
	    $(foreach name,workload random_1 random_2,--run "$(ECO_TRACE_ARGS_$(name)) +base_rule=1") \
	    --base $(SIGNATURE_FILE) $(ECO_SIGNATURE_FILE)
	$(ECO_TB_PATCH)

# The same comparison of the order run without base_rule, which must differ
eco-trace-bad: eco-src
	@python3 scripts/trace_compare.py --bench $(ECO_SRC) --out $(ECO_BUILD)/trace/order_bad \
	    --run "+test=order +period_ns=0.833" $(CURDIR) $(ECO_SRC); status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "eco-trace-bad: the ECO rule changed the trace, as it must"; \
	else \
	    echo "eco-trace-bad: no difference found (status $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# ECO layout
# ----------------------------------------------------------------------------

ECO_THREADS := 4

.PHONY: eco-synth

.PHONY: eco-start eco-patch eco-layout eco-gds eco-stages eco-equiv eco-equiv-run eco-equiv-bad eco-equiv-bad-run \
        eco-scan-chains eco-scan-sim eco-scan-sim-bad

# The patched RTL through the base revision's own synthesis, into
# build/pampas_mie_eco/synth with its stages, stamp and log
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) THREADS=$(ECO_THREADS) RTL_FILES="$(ECO_RTL_FILES)"

# The base layout's routed database, netlist and parasitics are copied when
# they change, so that a rebuild of the base reruns the ECO on the new base.
# make finish builds them; the ECO does not call it, since the base stays as
# it was signed off.
ECO_START   := $(ECO_BUILD)/start
ECO_PATCHED := $(ECO_BUILD)/patch/$(DESIGN).v
ECO_LIBS     = $(call setting,[concat $$lib_files $$macro_lib_files])

eco-start:
	@mkdir -p $(ECO_BUILD)
	@for kind in odb def v slow.spef; do \
	    [ -f $(BUILD)/final.$$kind ] || { echo "eco-start: $(BUILD)/final.$$kind is missing (make finish)"; exit 1; }; \
	done
	@for kind in odb def v slow.spef; do \
	    cmp -s $(BUILD)/final.$$kind $(ECO_START).$$kind || cp $(BUILD)/final.$$kind $(ECO_START).$$kind; \
	done

# The base netlist with the ECO netlist's new logic, for the layout stage
eco-patch: eco-synth eco-start
	@$(MAKE) --no-print-directory eco-stages BUILD=$(ECO_BUILD) ECO_STEP=patch

eco-layout: eco-patch
	@$(MAKE) --no-print-directory eco-stages BUILD=$(ECO_BUILD) ECO_STEP=layout THREADS=$(ECO_THREADS)

eco-gds: eco-layout
	@$(MAKE) --no-print-directory eco-stages BUILD=$(ECO_BUILD) ECO_STEP=gds

# Stages of the ECO, called with BUILD set to the ECO's folder
eco-stages:
ifeq ($(ECO_STEP),patch)
	$(call stage,eco_patch,$(ECO_START).v $(BUILD)/synth/$(DESIGN).v scripts/eco_netlist.py $(SETTINGS),$(ECO_PATCHED),\
	    mkdir -p $(BUILD)/patch && python3 scripts/eco_netlist.py $(ECO_START).v $(BUILD)/synth/$(DESIGN).v \
	        $(ECO_PATCHED) $(BUILD)/patch/report.txt $(ECO_LIBS) > $(LOG_DIR)/eco_patch.log 2>&1)
else ifeq ($(ECO_STEP),layout)
	$(call stage,eco_function,$(ECO_START).odb $(ECO_START).slow.spef $(ECO_PATCHED) flow/eco_function.tcl \
	        tools/tools.mk tools/hooks.tcl $(SETTINGS) $(FUNC_SDC),$(BUILD)/final.odb,\
	    ECO_START_DB=$(ECO_START).odb ECO_START_SPEF=$(ECO_START).slow.spef ECO_NETLIST=$(ECO_PATCHED) \
	        $(call layout_run,eco_function))
else ifeq ($(ECO_STEP),gds)
	$(call stage,gds,$(BUILD)/final.def scripts/merge_gds.py $(SETTINGS),$(BUILD)/final.gds,\
	    klayout -zz -r scripts/merge_gds.py $(GDS_ARGS) > $(LOG_DIR)/gds.log 2>&1)
endif

# The ECO's final netlist against the patched RTL, as make equiv does for the
# base, with the ECO synthesis stages as hints
ECO_EQ_DIR := $(ECO_BUILD)/equiv

eco-equiv: eco-layout
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in $(ECO_BUILD)/logs
	$(call equiv_ref,$(ECO_EQ_DIR)/in/ref.v,$(ECO_RTL_FILES)) > $(ECO_BUILD)/logs/equiv_ref.log 2>&1
	python3 scripts/drop_ports.py $(ECO_BUILD)/final.v $(ECO_EQ_DIR)/in/net.v scan_out
	cp -r $(ECO_BUILD)/synth/stages $(ECO_EQ_DIR)/in/stages
	sed 's|LIB_DIR|$(call setting,$$lib_dir)|g' $(EQ_JOB) > $(ECO_EQ_DIR)/job.yaml
	@$(MAKE) --no-print-directory eco-equiv-run BUILD=$(ECO_BUILD)

eco-equiv-run:
	@$(call equiv_run,$(ECO_EQ_DIR))

# The same proof of a copy of final.v in which entry 5 compares its slot bit 0
# with query slot bit 1 and bit 1 with bit 0. It must end unproved.
ECO_EQ_BAD_DIR := $(ECO_BUILD)/equiv_bad

eco-equiv-bad: eco-layout
	rm -rf $(ECO_EQ_BAD_DIR)
	mkdir -p $(ECO_EQ_BAD_DIR)/in $(ECO_BUILD)/logs
	$(call equiv_ref,$(ECO_EQ_BAD_DIR)/in/ref.v,$(ECO_RTL_FILES)) > $(ECO_BUILD)/logs/equiv_bad_ref.log 2>&1
	python3 scripts/drop_ports.py $(ECO_BUILD)/final.v $(ECO_BUILD)/final_bad.v scan_out
	python3 scripts/swap_pins.py $(ECO_BUILD)/final_bad.v $(ECO_EQ_BAD_DIR)/in/net.v B \
	    eco_entry5_differs0 eco_entry5_differs1
	cp -r $(ECO_BUILD)/synth/stages $(ECO_EQ_BAD_DIR)/in/stages
	sed 's|LIB_DIR|$(call setting,$$lib_dir)|g' $(EQ_JOB) > $(ECO_EQ_BAD_DIR)/job.yaml
	@if $(MAKE) --no-print-directory eco-equiv-bad-run BUILD=$(ECO_BUILD); then \
	    echo "eco-equiv-bad: the damaged netlist was proved equal"; exit 1; \
	elif $(call equiv_unproved,$(ECO_EQ_BAD_DIR)); then \
	    echo "eco-equiv-bad: the damaged netlist was not proved, as it must not be"; \
	else \
	    echo "eco-equiv-bad: the job did not search"; exit 1; \
	fi

eco-equiv-bad-run:
	@$(call equiv_run,$(ECO_EQ_BAD_DIR),equiv_bad)

# Scan shift through every chain of the ECO's final netlist, with the chain
# lengths that the ECO stage logs
ECO_SCAN_DIR     := build/scan_sim_eco
ECO_SCAN_PACKAGE := $(ECO_SCAN_DIR)/scan_chain_pkg.sv
ECO_SCAN_FILES   := $(wildcard tb/macros/*.v) $(ECO_SCAN_PACKAGE) tests/scan/scan_shift_tb.sv
ECO_SCAN_BROKEN  := 15

eco-scan-sim eco-scan-sim-bad: SIM_CELL_MODELS = $(SCAN_MODELS)
eco-scan-sim eco-scan-sim-bad: SIM_OPTIONS = $(GATE_SIM_OPTIONS)

eco-scan-chains: eco-layout $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	@mkdir -p $(ECO_SCAN_DIR)
	python3 tests/scan/scan_chains.py $(ECO_BUILD)/final.v $(ECO_BUILD)/logs/eco_function.log $(ECO_SCAN_PACKAGE)

eco-scan-sim: eco-scan-chains
	$(call sim_run,scan_shift_tb,$(ECO_SCAN_FILES) $(ECO_BUILD)/final.v,+seed=$(SCAN_SEED))

# The same with the ring chain's scan input tied low, which must fail in that
# chain alone
eco-scan-sim-bad: eco-scan-chains
	sed "s/(scan_in\[$(ECO_SCAN_BROKEN)\])/(1'b0)/" $(ECO_BUILD)/final.v > $(ECO_SCAN_DIR)/final_bad.v
	@grep -q "(1'b0)" $(ECO_SCAN_DIR)/final_bad.v || { echo "eco-scan-sim-bad: scan_in[$(ECO_SCAN_BROKEN)] not found"; exit 1; }
	@if $(call sim_run,scan_shift_tb,$(ECO_SCAN_FILES) $(ECO_SCAN_DIR)/final_bad.v,+seed=$(SCAN_SEED)) \
	        > $(ECO_SCAN_DIR)/scan_sim_bad.log 2>&1; then \
	    echo "eco-scan-sim-bad: the broken chain shifted clean"; exit 1; \
	elif grep -q "^15 passed, 1 failed" $(ECO_SCAN_DIR)/scan_sim_bad.log && \
	     grep -q "SCAN chain $(ECO_SCAN_BROKEN) FAILED" $(ECO_SCAN_DIR)/scan_sim_bad.log; then \
	    grep "passed\|FAILED" $(ECO_SCAN_DIR)/scan_sim_bad.log; \
	    echo "eco-scan-sim-bad: chain $(ECO_SCAN_BROKEN) was refused, as it must be"; \
	else \
	    tail -n 20 $(ECO_SCAN_DIR)/scan_sim_bad.log; echo "eco-scan-sim-bad: the simulation failed otherwise"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
