# ============================================================================
# Makefile
# Murphi model checks and transaction-model self-test
# ============================================================================

SHELL    := /bin/bash
BUILD    := ../build/models
THREADS  := 4
LIMIT    := 300
RUMUR    := rumur --threads $(THREADS) --deadlock-detection off
CC_FLAGS := -O2 -mcx16

.PHONY: all messages pipeline pipeline_toggled tlm counterexamples clean

all: messages pipeline pipeline_toggled tlm

# ----------------------------------------------------------------------------
# Verifier build and run
# ----------------------------------------------------------------------------

# $(1) model name, $(2) source
define check
	@mkdir -p $(BUILD)
	$(RUMUR) --output $(BUILD)/$(1).c $(2)
	cc $(CC_FLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -A2 "State Space Explored" $(BUILD)/$(1).log | tail -1; \
	echo "$(1): $$seconds s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "$(1): over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  grep -m3 -i -E "failed|violated|not hit" $(BUILD)/$(1).log; \
	  echo "$(1): FAILED, trace in $(BUILD)/$(1).log"; exit 1; fi
endef

messages:
	$(call check,mie_messages,mie_messages.m)

pipeline:
	$(call check,mie_pipeline,mie_pipeline.m)

pipeline_toggled:
	@mkdir -p $(BUILD)
	sed -e 's/\(RULE_CHANGES *\): false/\1: true/' mie_pipeline.m \
	  > $(BUILD)/mie_pipeline_toggled.m
	grep -q "RULE_CHANGES *: true" $(BUILD)/mie_pipeline_toggled.m
	$(call check,mie_pipeline_toggled,$(BUILD)/mie_pipeline_toggled.m)

tlm:
	python3 mie_tlm.py

# ----------------------------------------------------------------------------
# Rules as written: each variant must fail with its own message
# ----------------------------------------------------------------------------

# $(1) variant name, $(2) source, $(3) sed script, $(4) expected message
define expect_error
	@mkdir -p $(BUILD)
	sed $(3) $(2) > $(BUILD)/$(1).m
	$(RUMUR) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	cc $(CC_FLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	if grep -q "$(strip $(4))" $(BUILD)/$(1).log; then echo "$(1): found as expected"; \
	else echo "$(1): expected error not found"; exit 1; fi
endef

counterexamples:
	$(call expect_error,cx1_stale_parent,mie_messages.m,\
	  -e 's/\(FORWARD_DIRECT *\): true/\1: false/',\
	  nodes in memory verify against their parent counter)
	$(call expect_error,cx2_read_behind_write,mie_pipeline.m,\
	  -e 's/\(S4_WRITE_BYPASS *\): true/\1: false/',\
	  read passes S4 with an older write of its line outstanding)
	$(call expect_error,cx3_stale_zero_fill,mie_pipeline.m,\
	  -e 's/\(WALKER_OPEN_FORWARD *\): true/\1: false/' \
	  -e 's/\(REQUESTS *\): 4;/\1: 5;/',\
	  MAC line zero fill decided on stale counters)
	$(call expect_error,loop_late_entry,mie_pipeline.m,\
	  -e 's/\(FILL_ENTRY_LATE *\): false/\1: true/',\
	  second walk queued for a group with a fill pending)
	$(call expect_error,replay_sees_fills,mie_pipeline.m,\
	  -e 's/\(REPLAY_SEES_FILLS *\): false/\1: true/',\
	  every request answered or dropped.*violated)

clean:
	rm -rf $(BUILD)
