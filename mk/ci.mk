# Continuous integration: sign-off of the function, the flow through placement, equivalence,
# the early sign-off run on the placed design, the floorplan and scan targets and the unit benches

SIGNOFF_CONFIG := signoff/andong_uhc.toml
CI_DIR := $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function

ci-early: early-def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(EARLY_DEF) --out $(BUILD)/signoff/ci-early

# Each step runs even when an earlier one failed, so one CI run shows every failure.
# The floorplan and scan targets are judged on the stitched placement that ci-place checks.
ci-floorplan: ci-place
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(CHECK_DB)

CI_STEPS := ci-function check-unit ci-place equiv ci-early ci-floorplan
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  if $(MAKE) --no-print-directory $$step 2>&1 | tee $(CI_DIR)/$$step.log; test $${PIPESTATUS[0]} -eq 0; then \
	    passed=$$((passed + 1)); echo "== ci step $$step: pass"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "== ci step $$step: FAIL"; \
	  fi; \
	done; \
	echo "ci failures:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
