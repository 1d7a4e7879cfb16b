# ============================================================================
# Makefile
# Synthesis and layout of pampas_mie through placement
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

.PHONY: flow synth floorplan pdn scan place image check check-bad clean \
        flow-check flow-check-bad function early model ci sim xcheck xcheck-bad bench-quick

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
	$(call stage,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SETTINGS) $(FUNC_SDC),$(SYNTH_NETLIST),\
	    $(call synth_run,$(BUILD)/synth,$(RTL_FILES)))

floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl tools/tools.mk $(SETTINGS) $(FUNC_SDC),\
	    $(BUILD)/floorplan.odb,$(call layout_run,floorplan))

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl tools/tools.mk $(SETTINGS),\
	    $(BUILD)/pdn.odb,$(call layout_run,pdn))

scan: pdn
	$(call stage,scan_swap,$(BUILD)/pdn.odb flow/scan_swap.tcl tools/tools.mk $(SETTINGS),\
	    $(BUILD)/scan.odb,$(call layout_run,scan_swap))

place: scan
	$(call stage,place,$(BUILD)/scan.odb flow/place.tcl tools/tools.mk $(SETTINGS) $(FUNC_SDC),\
	    $(BUILD)/place.odb,$(call layout_run,place))

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

image: place
	$(call stage,image,$(BUILD)/place.def scripts/layout_image.tcl tools/tools.mk,\
	    $(BUILD)/$(DESIGN)_placed.png,$(call image_run,$(BUILD)/place.def,$(BUILD)/$(DESIGN)_placed.png))
	python3 scripts/png_shrink.py $(BUILD)/$(DESIGN)_placed.png $(BUILD)/$(DESIGN)_placed_small.png 2

check: place
	python3 scripts/check_floorplan.py $(BUILD)/place.def

# The same check on a placement with a scan chain cut and a macro turned away
# from the logic, which it must refuse
check-bad: place
	python3 tests/cases/make_bad_floorplan.py $(BUILD)/place.def $(BUILD)/place_bad.def
	@if python3 scripts/check_floorplan.py $(BUILD)/place_bad.def; then \
	    echo "check-bad: the damaged placement passed"; exit 1; \
	else \
	    echo "check-bad: the damaged placement was refused, as it must be"; \
	fi

# ----------------------------------------------------------------------------
# CI checks of the layout
# ----------------------------------------------------------------------------

flow-check: place
	@mkdir -p $(LOG_DIR)
	CHECK_STAGE=place $(call layout_run,check)
	python3 scripts/check_flow.py $(LOG_DIR)/check.log signoff/pending

# The same verdict on a log with two illegal macros, which it must refuse
flow-check-bad: flow-check
	sed 's/^CHECK illegal_macros 0$$/CHECK illegal_macros 2/' $(LOG_DIR)/check.log > $(LOG_DIR)/check_bad.log
	@if python3 scripts/check_flow.py $(LOG_DIR)/check_bad.log signoff/pending; then \
	    echo "flow-check-bad: the damaged log passed"; exit 1; \
	else \
	    echo "flow-check-bad: the damaged log was refused, as it must be"; \
	fi

# ----------------------------------------------------------------------------
# Sign-off command and models
# ----------------------------------------------------------------------------

SIGNOFF_CFG   := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
FUNCTION_ONLY ?= lock,design,bench

function:
	signoff run $(SIGNOFF_CFG) --only $(FUNCTION_ONLY) -j $(SIGNOFF_CORES) --out build/signoff/function

early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/place.def -j $(SIGNOFF_CORES) --out build/signoff/early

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

# Every bench run in the four-state simulator
bench-quick:
	bash scripts/run_bench.sh

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
