MODEL_BUILD := build/models
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_LIMIT := 300

# A decision set to false must bring back the counterexample it closed.
MODEL_DECISIONS := \
	version:GANG_DRAIN version:CLEAR_KEEPS version:STICKY_PROBES \
	version:HOLD_SPEC_LOADS version:CREATION_ALERTS \
	pipeline:CAPTURE_BYPASS pipeline:LOOKUP_BYPASS pipeline:GANG_ON_PIPELINE \
	pipeline:COLLISION_RETRY pipeline:READY_AT_STAGE

.PHONY: model model-counterexamples
.SECONDARY: $(foreach name,version pipeline,$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).verifier)

model: $(MODEL_BUILD)/version.log $(MODEL_BUILD)/pipeline.log

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, and the time limit fails a model that has grown.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_LIMIT) $< > $@.part || { tail -n 40 $@.part; exit 1; }
	@mv $@.part $@
	@grep -A3 '^State Space Explored' $@

model-counterexamples:
	@mkdir -p $(MODEL_BUILD)/counterexamples
	@for pair in $(MODEL_DECISIONS); do \
	  name=$${pair%%:*}; decision=$${pair##*:}; \
	  base=$(MODEL_BUILD)/counterexamples/$$name-$$decision; \
	  sed "s/^  $$decision: true;/  $$decision: false;/" model/$$name.m > $$base.m; \
	  grep -q "^  $$decision: false;" $$base.m || { echo "$$decision not found"; exit 1; }; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  if timeout $(MODEL_LIMIT) $$base.verifier > $$base.log; then \
	    echo "$$name $$decision: no counterexample"; exit 1; \
	  fi; \
	  grep -q 'error trace' $$base.log || { echo "$$name $$decision: no trace"; exit 1; }; \
	  echo "$$name $$decision: $$(grep -A2 'error trace for' $$base.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
