# Murphi models of the slice and top protocols

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
MODEL_BUILD ?= ../build/model

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
MODELS = messages pipeline

# Each entry is name:model:sed expression that breaks one rule of the protocol
BROKEN = \
  messages_newest_slot:messages:s/SEARCH_SKIPS_ANSWERED:.true/SEARCH_SKIPS_ANSWERED:false/ \
  messages_write_order:messages:s/WRITE_WAITS_FOR_OLDER:.true/WRITE_WAITS_FOR_OLDER:false/ \
  messages_staging:messages:s/STAGING_SEARCHED:.true/STAGING_SEARCHED:false/ \
  pipeline_fill_request:pipeline:s/FILL_REQUEST_FROM_S4:.true/FILL_REQUEST_FROM_S4:false/ \
  pipeline_posted_end:pipeline:s/POSTED_END_COMBINE:.true/POSTED_END_COMBINE:false/ \
  pipeline_far_range:pipeline:s/REFERENCE_KEEPS_FAR:.false/REFERENCE_KEEPS_FAR:true/

.PHONY: all check broken clean

all: check

# Check each model, which must report no error
check: $(MODELS:%=$(MODEL_BUILD)/%)
	@set -e; for m in $(MODELS); do \
	  echo "model $$m: checking"; \
	  timeout $(TIME_LIMIT) $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1 || true; \
	  grep "states, .*rules fired" $(MODEL_BUILD)/$$m.log | tail -1; \
	  if grep -q "No error found" $(MODEL_BUILD)/$$m.log; then \
	    echo "model $$m: PASS"; \
	  else \
	    echo "model $$m: FAIL (see $(MODEL_BUILD)/$$m.log)"; exit 1; \
	  fi; \
	done

# Break one rule at a time, and expect a counterexample each time
broken: | $(MODEL_BUILD)
	@set -e; for entry in $(BROKEN); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; model=$${rest%%:*}; edit=$${rest#*:}; \
	  echo "model $$name: checking, expecting a counterexample"; \
	  sed "$$edit" $$model.m > $(MODEL_BUILD)/$$name.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	  $(CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  timeout $(TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || true; \
	  if grep -q "error(s) found" $(MODEL_BUILD)/$$name.log; then \
	    grep -m1 "failed\|violated" $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name: counterexample found as expected"; \
	  else \
	    echo "model $$name: FAIL, no counterexample"; exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: %.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD):
	mkdir -p $@

clean:
	rm -rf $(MODEL_BUILD)
