# ----------------------------------------------------------------------------
# model.mk : protocol model checking targets
# ----------------------------------------------------------------------------

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_NAMES   := ring_message ring_cycle
MODEL_FAULTS  := ring_message.1 ring_message.2 ring_message.3 ring_message.4 \
                 ring_cycle.1 ring_cycle.2 ring_cycle.3 ring_cycle.4

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_FLAGS   := --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering

.PHONY: model model-faults model-tool

# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

model-tool:
	@command -v $(RUMUR) >/dev/null || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; \
	  exit 1; }

# ----------------------------------------------------------------------------
# Models as written
# ----------------------------------------------------------------------------

# A verifier that runs past MODEL_SECONDS is stopped and counts as a failure.
model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  $(RUMUR) $(RUMUR_FLAGS) -o $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states,' $(MODEL_BUILD)/$$name.log | tail -1 | tr -d ,); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: pass, $$states in $$seconds s"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, stopped after $(MODEL_SECONDS) s" >&2; exit 1; \
	  else \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log" >&2; \
	    grep -A2 'trace for the error' $(MODEL_BUILD)/$$name.log | tail -1 >&2; \
	    exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Broken variants, each of which must be caught
# ----------------------------------------------------------------------------

model-faults: model-tool
	@mkdir -p $(MODEL_BUILD)/faults
	@for variant in $(MODEL_FAULTS); do \
	  name=$${variant%.*}; \
	  fault=$${variant#*.}; \
	  base=$(MODEL_BUILD)/faults/$$name-$$fault; \
	  sed "s/^\([[:space:]]*FAULT[[:space:]]*:\)[[:space:]]*0;/\1 $$fault;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "FAULT *: *$$fault;" $$base.m || { echo "model-faults: no FAULT constant in $$name.m" >&2; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) -o $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $$base.log; then \
	    echo "model $$name fault $$fault: caught, $$(grep -A2 'trace for the error' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name fault $$fault: FAIL, not caught (exit $$status)" >&2; exit 1; \
	  fi; \
	done
