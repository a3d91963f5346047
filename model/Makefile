# ============================================================================
# Makefile    Builds and runs the protocol models
# ============================================================================

MODEL_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD      ?= $(MODEL_DIR)/../build/model
THREADS    ?= 2
TIME_LIMIT ?= 300
CC         ?= cc
MODELS     ?= tag_messages receiver_pipeline

.PHONY: model rumur
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

model: $(MODELS:%=$(BUILD)/%)
	@status=0; \
	for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  grep -A3 "^Status" $(BUILD)/$$name.log | grep -v "^Status" | sed '/^$$/d'; \
	  grep "states, .* rules fired" $(BUILD)/$$name.log; \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, ran past $(TIME_LIMIT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    grep -A2 "error trace for" $(BUILD)/$$name.log; \
	    echo "model $$name: FAIL, see $(BUILD)/$$name.log"; status=1; \
	  else \
	    echo "model $$name: pass"; \
	  fi; \
	done; \
	exit $$status

# Rumur comes from the Debian package of that name
rumur:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }

$(BUILD)/%.c: $(MODEL_DIR)/%.m | rumur
	@mkdir -p $(BUILD)
	rumur --quiet --threads $(THREADS) --pack-state off --output $@ $<

# The verifier needs 16-byte compare-and-swap, hence -mcx16
$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
