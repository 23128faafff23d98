# ============================================================================
# Makefile
# Build and run the packet store models
# ============================================================================

MODELS  := page_credit store_pipeline
BUILD   := ../../build/murphi
THREADS := 4
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16 -pthread

.PHONY: all model clean

all: model

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

# ----------------------------------------------------------------------------
# Generate, compile, run
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# The verifier exits non-zero on an error. The log is kept only on a pass.
$(BUILD)/%.log: $(BUILD)/%
	$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	tail -n 2 $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
