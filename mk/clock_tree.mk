# Clock trees of the functional mode on a routed database, timed with the parasitics of a sign-off
# run: one session for each corner, as sign-off times them

CLOCK_TREE_DB ?= $(ROUTE_DB)/12_final.odb
CLOCK_TREE_SPEF ?= $(BUILD)/signoff/andong_uhc/parasitics
CLOCK_TREE_SDC ?= constraints/func.sdc
CLOCK_TREE_DIR ?= $(BUILD)/clock_tree
CLOCK_TREE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Views as sign-off reads them: the flow platform's standard cells, the kit's pads and SRAMs
CLOCK_TREE_IO = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$(1).lib
CLOCK_TREE_LIBS_slow_1p08V_125C = $(STD_LIB_SLOW) $(call CLOCK_TREE_IO,slow_1p08V_3p0V_125C) $(SRAM_LIBS_SLOW)
CLOCK_TREE_LIBS_typ_1p20V_25C = $(STD_LIB_TYP) $(call CLOCK_TREE_IO,typ_1p2V_3p3V_25C) $(SRAM_LIBS_TYP)
CLOCK_TREE_LIBS_fast_1p32V_m40C = $(STD_LIB_FAST) $(call CLOCK_TREE_IO,fast_1p32V_3p6V_m40C) $(SRAM_LIBS_FAST)

.PHONY: clock-tree selftest-clock-tree

clock-tree:
	@$(call need,$(CLOCK_TREE_DB) $(CLOCK_TREE_SDC) $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_SPEF)/$(corner).spef))
	@mkdir -p $(CLOCK_TREE_DIR)
	@rm -f $(CLOCK_TREE_DIR)/*.csv $(CLOCK_TREE_DIR)/clock_tree.txt
	@offsets=$$(python3 scripts/clock_tree.py offsets $(SIGNOFF_CONFIG)) || exit 1; \
	$(foreach corner,$(CLOCK_TREE_CORNERS),\
	  IN_DB=$(CLOCK_TREE_DB) SPEF=$(CLOCK_TREE_SPEF)/$(corner).spef SDC=$(CLOCK_TREE_SDC) \
	  LIBS="$(CLOCK_TREE_LIBS_$(corner))" CORNER=$(corner) OFFSETS="$$offsets" OUT=$(CLOCK_TREE_DIR)/$(corner).csv \
	  $(call layout,scripts/clock_tree.tcl,$(CLOCK_TREE_DIR)/$(corner).log) \
	  || { grep '^FAIL' $(CLOCK_TREE_DIR)/$(corner).log || tail -5 $(CLOCK_TREE_DIR)/$(corner).log; exit 1; };) \
	python3 scripts/clock_tree.py table --csv $(CLOCK_TREE_DIR)/clock_tree.csv --table $(CLOCK_TREE_DIR)/clock_tree.txt \
	  --title "Clock trees of $(notdir $(CLOCK_TREE_SDC)) on $(CLOCK_TREE_DB) with $(CLOCK_TREE_SPEF)" \
	  $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_DIR)/$(corner).csv)
	@cat $(CLOCK_TREE_DIR)/clock_tree.txt

# The measurement must fail on a clock that reaches no register (the TCK pad cut from its tree),
# on a clock that reaches no flip-flop (hb_clk with its lockup latches alone), on parasitics cut
# short and on a missing database
CLOCK_TREE_CASES := $(CASES_DIR)/clock_tree

selftest-clock-tree:
	$(call make_case,tests/cases/clock_cut.tcl,$(CLOCK_TREE_DB),$(CASES_DIR)/clock_cut.odb)
	$(call expect_fail,clock_tree_sinks,clock-tree CLOCK_TREE_DB=$(CASES_DIR)/clock_cut.odb CLOCK_TREE_DIR=$(CLOCK_TREE_CASES))
	$(call make_case,tests/cases/flops_cut.tcl,$(CLOCK_TREE_DB),$(CASES_DIR)/flops_cut.odb)
	$(call expect_fail,clock_tree_flops,clock-tree CLOCK_TREE_DB=$(CASES_DIR)/flops_cut.odb CLOCK_TREE_DIR=$(CLOCK_TREE_CASES))
	@$(call need,$(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_SPEF)/$(corner).spef))
	@mkdir -p $(CLOCK_TREE_CASES)/spef
	@$(foreach corner,$(CLOCK_TREE_CORNERS),head -c 1000000 $(CLOCK_TREE_SPEF)/$(corner).spef > $(CLOCK_TREE_CASES)/spef/$(corner).spef;)
	$(call expect_fail,clock_tree_spef,clock-tree CLOCK_TREE_SPEF=$(CLOCK_TREE_CASES)/spef CLOCK_TREE_DIR=$(CLOCK_TREE_CASES))
	$(call expect_fail,clock_tree_missing,clock-tree CLOCK_TREE_DB=$(CASES_DIR)/missing.odb CLOCK_TREE_DIR=$(CLOCK_TREE_CASES))
