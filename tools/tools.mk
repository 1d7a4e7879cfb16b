# ============================================================================
# tools.mk
# How each flow stage runs its tool
# ============================================================================

THREADS      := 8
LOG_DIR      := $(BUILD)/logs

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
VIEWER_TOOL  := openroad

# synth_run OUT_DIR FILES
synth_run    = $(SYNTH_TOOL) tools/synth.tcl $(THREADS) $(1) $(2) > $(LOG_DIR)/synth.log 2>&1

# layout_run STAGE: flow/STAGE.tcl with its log
layout_run   = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1

# image_run DEF PNG: the layout tool draws no pictures, the viewer does
image_run    = LAYOUT_DEF=$(1) LAYOUT_IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
                   $(VIEWER_TOOL) -no_splash -exit scripts/layout_image.tcl > $(LOG_DIR)/image.log 2>&1

# The four-state simulator, with the kit's cell models for the clock gates
SIM_TOOL        := poppy sim
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# sim_run TOP, FILES, ARGS: compile and run at once, two threads
sim_run      = $(SIM_TOOL) --threads 2 --top $(1) $(2) -v $(KIT_CELL_MODELS) $(3)
