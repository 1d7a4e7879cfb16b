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

# view_run VIEW: flow/views.tcl for one view (lef, slow or fast), with its log
view_run     = FLOW_VIEW=$(1) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/views.tcl \
                   > $(LOG_DIR)/views_$(1).log 2>&1

# image_run DEF PNG: the layout tool draws no pictures, the viewer does
image_run    = LAYOUT_DEF=$(1) LAYOUT_IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
                   $(VIEWER_TOOL) -no_splash -exit scripts/layout_image.tcl > $(LOG_DIR)/image.log 2>&1

# clock_check_run STAGE: the clock check of a stage's layout, with its log
clock_check_run = CLOCK_STAGE=$(1) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/check_clock.tcl \
                      > $(LOG_DIR)/check_clock.log 2>&1

# hold_check_run MODE [LOG]: routed hold at FF in one mode, with its log
# (check_hold_MODE.log or LOG.log)
hold_check_run  = HOLD_MODE=$(1) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/check_hold.tcl \
                      > $(LOG_DIR)/$(or $(2),check_hold_$(1)).log 2>&1

# clock_path_run STAGE: stage-by-stage clock paths of a stage's layout, with its log
clock_path_run = CLOCK_STAGE=$(1) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/clock_path.tcl \
                     > $(LOG_DIR)/clock_path.log 2>&1

# Equivalence: the reference from the RTL, and the job run in its own folder
# with its inputs in in/ below it. The checker refuses paths through links,
# and build/ is one.
EQ_TOOL      := eqcheck
EQ_JOB       := tools/eqcheck.yaml
EQ_LIBS       = $(call setting,[concat $$lib_files $$macro_lib_files])

# equiv_ref OUT FILES
equiv_ref    = gatesyn ref --top $(DESIGN) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
                   --findings $(1).findings -o $(1) $(2)

# equiv_run DIR [LOG]: the job, its log copied beside the others (equiv.log
# or LOG.log), and its verdict line
equiv_run    = cd $$(realpath $(1)) && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
               cp run.log $(CURDIR)/$(LOG_DIR)/$(or $(2),equiv).log; grep -h 'Verdict' run.log; exit $$status

# equiv_unproved DIR: the job in DIR searched and ended on a difference or
# without a proof (exit 1 or 2), not on a refused input (exit 3 to 5)
equiv_unproved = grep -q 'Verdict: .*(exit [12])' $(1)/run.log

# The four-state simulator, with the kit's cell models for the clock gates
SIM_TOOL        := poppy sim
KIT_MODEL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Gate netlists need every kit model and run without specify blocks. The
# kit's dff.v and empty.v redefine cells of these files and stay out.
GATE_CELL_MODELS := $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v))
GATE_SIM_OPTIONS := -nospecify

SIM_CELL_MODELS ?= $(KIT_CELL_MODELS)
SIM_OPTIONS     ?=

# sim_run TOP, FILES, ARGS: compile and run at once, two threads
sim_run      = $(SIM_TOOL) --threads 2 --top $(1) $(2) $(addprefix -v ,$(SIM_CELL_MODELS)) $(SIM_OPTIONS) $(3)

# sim_parameter NAME, VALUE: a parameter of the simulation top
sim_parameter = -G $(1)=$(2)

# Survivor proofs: the mutated level synthesized, the RTL as the reference,
# and the job run in its real folder as for equiv
PROOF_THREADS := 4
MUTANT_JOB    := tools/mutant_eqcheck.yaml
list_comma    := ,
list_space    := $(subst ,, )

# mutant_synth DIR TOP: the files of DIR/mutant.f into DIR/in
mutant_synth = gatesyn tools/mutant_synth.tcl $(PROOF_THREADS) $(2) $(1)/in $(1)/mutant.f > $(1)/synth.log 2>&1

# mutant_ref DIR TOP FILES
mutant_ref   = gatesyn ref --top $(2) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --findings $(1)/in/ref.findings \
                   -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1

# mutant_job DIR TOP BUDGET
mutant_job   = sed -e 's|@TOP@|$(2)|g' -e 's|@BUDGET@|$(3)|' \
                   -e 's|@LIBRARIES@|$(subst $(list_space),$(list_comma)$(list_space),$(strip $(EQ_LIBS)))|' \
                   $(MUTANT_JOB) > $(1)/job.yaml

# mutant_run DIR: the verdict line, time and exit status, kept in DIR/status
mutant_run   = cd $$(realpath $(1)) && start=$$(date +%s); $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
               echo $$status > status; grep -h 'Verdict' run.log; \
               echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
