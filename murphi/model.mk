# =============================================================================
# model.mk : Murphi models of refill, snoop and lookup ordering
# =============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := arbiter pipeline_base pipeline_final
MODEL_FAULTS  := bypass_window bypass_table chain_snoop
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model model-faults model-tools
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log) $(MODEL_FAULTS:%=$(MODEL_DIR)/fault_%.log)
model-faults: $(MODEL_FAULTS:%=$(MODEL_DIR)/fault_%.log)

# One verifier at a time, since each takes every model thread
.NOTPARALLEL: model model-faults

MODEL_COPIES := $(MODEL_NAMES) $(MODEL_FAULTS:%=fault_%)
.SECONDARY: $(foreach name,$(MODEL_COPIES),$(MODEL_DIR)/$(name).m $(MODEL_DIR)/$(name).c $(MODEL_DIR)/$(name).verifier)

model-tools:
	@command -v $(RUMUR) > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }

# -----------------------------------------------------------------------------
# Model copies
# -----------------------------------------------------------------------------

$(MODEL_DIR)/arbiter.m: murphi/arbiter.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# The pipeline model is checked once for each revision
$(MODEL_DIR)/pipeline_%.m: murphi/pipeline.m
	@mkdir -p $(MODEL_DIR)
	revision=$$(echo $* | tr a-z A-Z); \
	  sed "s/^\(  REVISION *: *\)[A-Z]*;/\1$$revision;/" $< > $@; \
	  grep -q "^  REVISION *: *$$revision;" $@ || { rm -f $@; echo "no REVISION constant in $<"; exit 1; }

# -----------------------------------------------------------------------------
# Verifiers and runs
# -----------------------------------------------------------------------------

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tools
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The log is kept only for a run that finished in time with no error, so a
# failed or timed-out model is run again by the next make. An unhit cover
# counts as an error.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -60 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -60 $@.run; exit 1; }
	grep -A2 "State Space Explored" $@.run
	mv $@.run $@

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Each fault is put into a copy of the final pipeline model, confined to one
# kind of run, and must stop the verifier with its own error.
FAULT_bypass_window_SED   := s/^\(    bypass   := \)clearing;/\1false;/
FAULT_bypass_window_FOCUS := WINDOW
FAULT_bypass_window_ERROR := lookup returned a slot that a snoop ahead of it cleared

FAULT_bypass_table_SED    := s/^\(    bypass   := \)clearing;/\1false;/
FAULT_bypass_table_FOCUS  := TABLE
FAULT_bypass_table_ERROR  := refill rewrote a slot removed by a snoop clear

FAULT_chain_snoop_SED     := s/^\(      elsif slot = WRITE\) | slot = SNOOP then/\1 then/
FAULT_chain_snoop_FOCUS   := WINDOW
FAULT_chain_snoop_ERROR   := chained slot offered after a snoop cleared it

$(MODEL_DIR)/fault_%.m: $(MODEL_DIR)/pipeline_final.m
	sed -e '$(FAULT_$*_SED)' -e 's/^\(    focus := \)f;/\1$(FAULT_$*_FOCUS);/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2 || { rm -f $@; echo "fault $* not applied"; exit 1; }

# Exit code 1 is an error found. A timeout, a crash or a pass fails the run.
$(MODEL_DIR)/fault_%.log: $(MODEL_DIR)/fault_%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; test $$? -eq 1 || { tail -60 $@.run; exit 1; }
	grep -A2 "error trace for the error" $@.run | grep -qF "$(FAULT_$*_ERROR)" || { tail -60 $@.run; exit 1; }
	@echo "fault $* caught: $(FAULT_$*_ERROR)"
	grep -A2 "State Space Explored" $@.run
	mv $@.run $@
