# Own checks of the targets that sign-off does not measure
#
# Each check reads the flow's results in place and fails when an input is missing.
# checks-selftest runs each one on the bad inputs that tests/cases/ makes.

CHECK_DIR ?= $(BUILD)/dft
CASES_DIR ?= $(CHECK_DIR)/cases
FLOW_DB_DIR ?= $(BUILD)/flow/db
SCAN_SWAP_DB ?= $(FLOW_DB_DIR)/4_scan_swap.odb
PLACED_DB ?= $(FLOW_DB_DIR)/8_detail_place.odb
SCAN_DB ?= $(PLACED_DB)
SCAN_CHAINS ?= $(FLOW_DB_DIR)/chains.json
SCAN_SEED ?= 1

.PHONY: checks checks-selftest check-scan-shift check-scan-shift-netlist check-utilization check-floorplan

checks: check-scan-shift check-utilization check-floorplan

# $(call need,FILES): stop with a failure when an input is missing
need = for file in $(1); do test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; done

# $(call layout_check,SCRIPT,NAME,ENV): run a check in the layout tool and show its verdicts
define layout_check
@mkdir -p $(CHECK_DIR)
@$(3) $(call layout,$(1),$(CHECK_DIR)/$(2).log); status=$$?; \
  grep -E '^(pass|FAIL|N/A|[a-z ]+:)' $(CHECK_DIR)/$(2).log || tail -5 $(CHECK_DIR)/$(2).log; exit $$status
endef

# Scan shift through every chain of a netlist, by default one written from the database
SCAN_NETLIST ?= $(CHECK_DIR)/shift/netlist.v
SCAN_WORK ?= $(CHECK_DIR)/shift

check-scan-shift:
	@$(call need,$(SCAN_DB))
	@mkdir -p $(CHECK_DIR)/shift
	@IN_DB=$(SCAN_DB) NETLIST=$(CHECK_DIR)/shift/netlist.v \
	  $(call layout,scripts/db_netlist.tcl,$(CHECK_DIR)/shift/netlist.log) || { tail -5 $(CHECK_DIR)/shift/netlist.log; exit 1; }
	@$(MAKE) --no-print-directory check-scan-shift-netlist

check-scan-shift-netlist:
	@$(call need,$(SCAN_NETLIST) $(SCAN_CHAINS))
	@$(PIN) python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(SCAN_WORK) --seed $(SCAN_SEED)

# Core utilization by the specification: cells with scan flops and macros over the core
check-utilization:
	@$(call need,$(SCAN_SWAP_DB))
	$(call layout_check,scripts/core_utilization.tcl,utilization,IN_DB=$(SCAN_SWAP_DB))

# Floorplan and scan targets of the placed design and the flow's settings
check-floorplan:
	@$(call need,$(PLACED_DB))
	$(call layout_check,scripts/floorplan_check.tcl,floorplan,IN_DB=$(PLACED_DB))

# Each check must fail on a bad input and on a missing one
# $(call expect_fail,NAME,MAKE ARGUMENTS)
define expect_fail
@if $(MAKE) --no-print-directory $(2) > $(CASES_DIR)/$(1).log 2>&1; then \
  echo "FAIL selftest $(1): the check passed"; tail -5 $(CASES_DIR)/$(1).log; exit 1; \
else \
  echo "pass selftest $(1), which failed on:"; grep -E '^FAIL|FAIL:' $(CASES_DIR)/$(1).log | head -5 | sed 's/^/    /'; \
fi
endef

checks-selftest:
	@$(call need,$(PLACED_DB) $(SCAN_SWAP_DB) $(SCAN_CHAINS))
	@mkdir -p $(CASES_DIR)
	@IN_DB=$(PLACED_DB) OUT_DB=$(CASES_DIR)/floorplan_bad.odb \
	  $(call layout,tests/cases/floorplan_bad.tcl,$(CASES_DIR)/floorplan_bad_make.log) || { tail -5 $(CASES_DIR)/floorplan_bad_make.log; exit 1; }
	$(call expect_fail,floorplan,check-floorplan PLACED_DB=$(CASES_DIR)/floorplan_bad.odb)
	$(call expect_fail,floorplan_missing,check-floorplan PLACED_DB=$(CASES_DIR)/missing.odb)
	@IN_DB=$(SCAN_SWAP_DB) OUT_DB=$(CASES_DIR)/utilization_bad.odb \
	  $(call layout,tests/cases/utilization_bad.tcl,$(CASES_DIR)/utilization_bad_make.log) || { tail -5 $(CASES_DIR)/utilization_bad_make.log; exit 1; }
	$(call expect_fail,utilization,check-utilization SCAN_SWAP_DB=$(CASES_DIR)/utilization_bad.odb)
	$(call expect_fail,utilization_missing,check-utilization SCAN_SWAP_DB=$(CASES_DIR)/missing.odb)
	@IN_DB=$(SCAN_DB) NETLIST=$(CASES_DIR)/shift_good.v \
	  $(call layout,scripts/db_netlist.tcl,$(CASES_DIR)/shift_good.log) || { tail -5 $(CASES_DIR)/shift_good.log; exit 1; }
	@python3 tests/cases/scan_break.py $(CASES_DIR)/shift_good.v $(SCAN_CHAINS) $(CASES_DIR)/shift_bad.v
	$(call expect_fail,scan_shift,check-scan-shift-netlist SCAN_NETLIST=$(CASES_DIR)/shift_bad.v SCAN_WORK=$(CASES_DIR)/shift)
	$(call expect_fail,scan_shift_missing,check-scan-shift SCAN_CHAINS=$(CASES_DIR)/missing.json)
