# ==========================================================================
# Makefile
# Build and run the sync ordering models
# ==========================================================================

BUILD   := ../../build/model
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
LDLIBS  := -lpthread
THREADS := 4
LIMIT   := 300

MODELS  := sync_messages sync_pipeline

# The message model has a rule for the drained state, so a state without a
# successor is a deadlock. The pipeline model always has a next cycle, so it
# relies on its liveness properties instead.
DEADLOCK_sync_messages := stuck
DEADLOCK_sync_pipeline := off

.PHONY: all $(MODELS:%=run-%) clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(MODELS:%=run-%)

# --------------------------------------------------------------------------
# Generate and compile
# --------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --colour off \
	  --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------

# A time-out, a crash or a missing summary line fails like a property does.
$(MODELS:%=run-%): run-%: $(BUILD)/%.verifier
	@start=$$(date +%s); \
	if timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 && \
	   grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: PASS, $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | grep states | sed 's/^[[:space:]]*//; s/\.$$//'), $$(( $$(date +%s) - start )) s wall"; \
	else \
	  tail -n 40 $(BUILD)/$*.log; \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
