# Murphi models of the schedule engine (run outside CI)

MODEL_DIR := $(BUILD)/model
MODEL_SRC := $(ROOT)/models
MODEL_TIMEOUT := 300

COHERENCE_VARIANTS := STALE_RELEASE:1 RESUME_RULE:1 RESUME_RULE:2 SKIP_DRAIN:1
PIPELINE_VARIANTS := NO_BUDGET_BYPASS:1 RELATIVE_TABLE:1 EARLY_RELEASE:1 REFILL_ON_HIT:1 NO_WBUF_BYPASS:1

.PHONY: model model-tools
model: model-tools
	@mkdir -p $(MODEL_DIR)
	@set -e; for m in coherence pipeline; do \
	  rumur --threads 4 --output $(MODEL_DIR)/$$m.c $(MODEL_SRC)/$$m.m; \
	  gcc -O2 -mcx16 -o $(MODEL_DIR)/$$m $(MODEL_DIR)/$$m.c -lpthread; \
	  echo "model $$m: checking"; \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; then \
	    tail -40 $(MODEL_DIR)/$$m.log; echo "model $$m: FAILED"; exit 1; fi; \
	  grep -A2 "State Space Explored" $(MODEL_DIR)/$$m.log | tail -1; \
	done
	@set -e; for v in $(addprefix coherence=,$(COHERENCE_VARIANTS)) $(addprefix pipeline=,$(PIPELINE_VARIANTS)); do \
	  m=$${v%%=*}; c=$${v#*=}; name=$${c%%:*}; value=$${c#*:}; \
	  out=$(MODEL_DIR)/$$m-$$name-$$value; \
	  sed "s/^  $$name: 0;/  $$name: $$value;/" $(MODEL_SRC)/$$m.m > $$out.m; \
	  grep -q "^  $$name: $$value;" $$out.m || { echo "variant $$name not found in $$m.m"; exit 1; }; \
	  rumur --threads 4 --output $$out.c $$out.m; \
	  gcc -O2 -mcx16 -o $$out $$out.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1; then \
	    echo "variant $$m $$name=$$value: no counterexample, the model misses it"; exit 1; fi; \
	  grep -q "error trace" $$out.log || { echo "variant $$m $$name=$$value: ended without a trace"; exit 1; }; \
	  echo "variant $$m $$name=$$value: counterexample found as expected"; \
	done

model-tools:
	@command -v rumur >/dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	@command -v gcc >/dev/null || { echo "gcc not found"; exit 1; }
