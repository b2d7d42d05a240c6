# ==============================================================================
# model.mk : Murphi model checks (make model)
# ==============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS        := dqe_messages dqe_pipeline

MODEL_RUMUR   := --threads $(MODEL_THREADS) --pack-state off \
                 --deadlock-detection stuttering
MODEL_CFLAGS  := -O2 -mcx16 -pthread

MODEL_SOURCES := $(MODELS:%=$(MODEL_BUILD)/%.c)
MODEL_BINS    := $(MODELS:%=$(MODEL_BUILD)/%)
MODEL_RUNS    := $(MODELS:%=model-%)

.PHONY: model model-tool $(MODEL_RUNS)

model: $(MODEL_RUNS)

# ------------------------------------------------------------------------------
# Tool check
# ------------------------------------------------------------------------------

model-tool:
	@command -v rumur > /dev/null || \
	  { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc not found"; exit 1; }

# ------------------------------------------------------------------------------
# Generate, compile, run
# ------------------------------------------------------------------------------

$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR) --output $@ $<

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<

# A run passes only when the verifier exits 0 and reports no error. A
# time-out, a crash or any error fails the target.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	@echo "model: checking $*"
	@timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; status=$$?; \
	  grep -h "states, .* rules fired" $<.log | sed "s/^[[:space:]]*/model: $*: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	    echo "model: $* FAILED (exit $$status, log $<.log)"; exit 1; \
	  fi; \
	  echo "model: $* passed"
