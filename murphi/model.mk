# =============================================================================
# model.mk : Murphi models of refill, snoop and lookup ordering
# =============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := arbiter pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)

$(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The log is kept only for a run that finished in time with no error, so a
# failed or timed-out model is run again by the next make.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -60 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -60 $@.run; exit 1; }
	grep -A2 "State Space Explored" $@.run
	mv $@.run $@
