# ----------------------------------------------------------------------------
# model.mk
# Model checking of the page ownership protocol
# ----------------------------------------------------------------------------

MODEL_BUILD     := build/model
MODEL_NAMES     := page_messages page_pipeline
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_THREADS   ?= 2
MODEL_CC        ?= cc
MODEL_CFLAGS    := -O2 -mcx16
RUMUR           ?= rumur

.PHONY: model

# ============================================================================
# Runs
# ============================================================================

# Every verifier runs on each call, so a pass is never taken from an old log.
# A verifier that exits with status 0 can still report an error (a cover
# property never hit), so the log is checked as well.
model: $(MODEL_VERIFIERS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name"; \
	  if $(MODEL_BUILD)/$$name > $$log 2>&1 && grep -q 'No error found' $$log; then \
	    echo "model: $$name passed, $$(grep 'rules fired in' $$log | sed 's/^[[:space:]]*//')"; \
	  else \
	    grep -v 'states explored\|further liveness' $$log; \
	    echo "model: $$name FAILED, see $$log" >&2; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Verifiers
# ============================================================================

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found, the Debian package rumur is needed" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
