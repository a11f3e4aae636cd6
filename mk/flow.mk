# Flow from RTL to detailed placement, one database per stage
#
# A stage runs again only when the content of its inputs changes: each stage keeps a sum of its
# scripts, constraints, settings and input database under $(FLOW_DIR)/sums, and the sum file is
# rewritten only when it differs. The sum leaves out the files' paths, so the same build read
# through another path runs nothing again.

FLOW_DIR ?= $(BUILD)/flow
DB := $(FLOW_DIR)/db
SUMS := $(FLOW_DIR)/sums
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports

# Kit views, read in place
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
STD_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
IO_LEF := $(KIT_DIR)/lef/sg13g2_io.lef
BONDPAD_LEF := $(KIT_DIR)/lef/bondpad_70x70.lef
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
STD_LIB_SLOW := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB_SLOW := $(KIT_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_LIBS_SLOW := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
# Sign-off's extraction rules, the same as the platform's, and the capacitance scale of each
# corner as sign-off applies it to its one extraction
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export CAP_SCALE_slow := 1.12
export CAP_SCALE_typ := 1
export CAP_SCALE_fast := 0.88
export KIT_DIR TECH_LEF EXTRACTION_RULES STD_LEF IO_LEF BONDPAD_LEF SRAM_LEFS STD_LIB_SLOW IO_LIB_SLOW SRAM_LIBS_SLOW

# Side of the square core in um, from 52% utilization in the plan
export CORE_SIDE ?= 2010

# RTL in the order of design.json, else the package first
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/uhc_pkg.sv $(filter-out rtl/uhc_pkg.sv,$(sort $(wildcard rtl/*.sv))))
export RTL_FILES
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
export SYNTH_SDC := constraints/func.sdc
MODES := func shift capture mbist

# Stage scripts that every layout stage reads
COMMON_SCRIPTS := flow/rc.tcl flow/open.tcl flow/timing_views.tcl flow/save.tcl flow/supplies.tcl flow/clock_estimate.tcl

# The scan scripts are optional in trials; the full flow fails without them
SCAN_OPTIONAL ?= 0

.PHONY: synth floorplan macros scan_swap grid global_place scan_chains detail_place timing congestion picture place flow-clean FORCE
FORCE:

# Sum of the named inputs: $(call inputs_sum,NAME,FILES)
define inputs_sum
@mkdir -p $(SUMS)
@{ sha256sum $(2) $(wildcard $(3)) | cut -d" " -f1; echo "$(SETTINGS)"; } | sha256sum > $(SUMS)/$(1).new
@if cmp -s $(SUMS)/$(1).new $(SUMS)/$(1); then rm $(SUMS)/$(1).new; \
  else mv $(SUMS)/$(1).new $(SUMS)/$(1); echo "$(1): inputs changed"; fi
endef
SETTINGS = $(TOOL_VERSIONS) $(SYNTH_EFFORT) $(CORE_SIDE) $(TECH_LEF) $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW) $(EXTRACTION_RULES) \
  $(CAP_SCALE_slow) $(CAP_SCALE_typ) $(CAP_SCALE_fast)

# Synthesis
$(SUMS)/synth: FORCE
	$(call inputs_sum,synth,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS),design.json)

$(DB)/1_synth.v: $(SUMS)/synth
	@mkdir -p $(DB) $(LOGS) $(FLOW_DIR)/synth
	@echo "== synthesis"
	@$(call synthesize,$(FLOW_DIR)/synth,$(LOGS)/1_synth.log) || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cp $(FLOW_DIR)/synth/andong_uhc.v $@
	@mkdir -p $(REPORTS) && python3 scripts/cell_count.py $@ | tee $(REPORTS)/1_synth_cells.txt

synth: $(DB)/1_synth.v

# Layout stages: $(call layout_stage,NAME,SCRIPT,INPUT,OUTPUT,EXTRA INPUTS)
define layout_stage
$(SUMS)/$(1): $(3) FORCE
	$$(call inputs_sum,$(1),$(3) $(2) $(COMMON_SCRIPTS) $(CONSTRAINTS) $(5))

$(4): $(SUMS)/$(1)
	@mkdir -p $(DB) $(LOGS) $(REPORTS)
	@echo "== $(1)"
	@rm -f $(DB)/$(1).skipped
	@NETLIST=$(3) IN_DB=$(3) OUT_DB=$(4) SKIP_MARK=$(DB)/$(1).skipped \
	  $$(call layout,$(2),$(LOGS)/$(1).log) || { tail -20 $(LOGS)/$(1).log; exit 1; }

$(1): $(4)
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(DB)/1_synth.v,$(DB)/2_floorplan.odb,flow/pad_ring.tcl))
$(eval $(call layout_stage,macros,flow/macros.tcl,$(DB)/2_floorplan.odb,$(DB)/3_macros.odb))
$(eval $(call layout_stage,scan_swap,flow/scan_swap.tcl,$(DB)/3_macros.odb,$(DB)/4_scan_swap.odb,$(wildcard flow/scan_replace.tcl flow/scan_util.tcl)))
$(eval $(call layout_stage,grid,flow/grid.tcl,$(DB)/4_scan_swap.odb,$(DB)/5_grid.odb))
$(eval $(call layout_stage,global_place,flow/global_place.tcl,$(DB)/5_grid.odb,$(DB)/6_global_place.odb,flow/port_registers.tcl))
$(eval $(call layout_stage,scan_chains,flow/scan_chains.tcl,$(DB)/6_global_place.odb,$(DB)/7_scan_chains.odb,$(wildcard flow/scan_stitch.tcl flow/scan_util.tcl)))
$(eval $(call layout_stage,detail_place,flow/detail_place.tcl,$(DB)/7_scan_chains.odb,$(DB)/8_detail_place.odb))

# Timing at the slow corner in each mode
$(SUMS)/timing: $(DB)/8_detail_place.odb FORCE
	$(call inputs_sum,timing,$(DB)/8_detail_place.odb flow/report_timing.tcl flow/gate_enables.tcl $(COMMON_SCRIPTS) $(CONSTRAINTS))

$(REPORTS)/timing.txt: $(SUMS)/timing
	@mkdir -p $(REPORTS)
	@echo "== timing"
	@for mode in $(MODES); do \
	  MODE=$$mode IN_DB=$(DB)/8_detail_place.odb REPORT=$(REPORTS)/timing_$$mode.rpt \
	    $(call layout,flow/report_timing.tcl,$(LOGS)/timing_$$mode.log) || { tail -20 $(LOGS)/timing_$$mode.log; exit 1; }; \
	done
	@for mode in $(GATE_MODES); do \
	  MODE=$$mode TREE=0 IN_DB=$(DB)/8_detail_place.odb REPORT=$(REPORTS)/gate_enables_$$mode.txt \
	    $(call layout,flow/gate_enables.tcl,$(LOGS)/gate_enables_$$mode.log) || { tail -20 $(LOGS)/gate_enables_$$mode.log; exit 1; }; \
	done
	@cat $(foreach mode,$(MODES),$(REPORTS)/timing_$(mode).rpt) | grep -E '^(mode|clock|worst|total|ports|unconstrained)' | tee $@

timing: $(REPORTS)/timing.txt

# Clock gate enables, the ten worst of each mode with their clock lead, on the placed design with
# planned latencies, and on any later database with its tree (make gate-enables)
GATE_MODES := func mbist
GATE_ENABLES_DB ?= $(BUILD)/route/db/9_cts.odb
GATE_ENABLES_DIR ?= $(BUILD)/route/reports
.PHONY: gate-enables
gate-enables:
	@test -f $(GATE_ENABLES_DB) || { echo "FAIL: $(GATE_ENABLES_DB) is missing"; exit 1; }
	@mkdir -p $(GATE_ENABLES_DIR)
	@for mode in $(GATE_MODES); do \
	  MODE=$$mode TREE=1 IN_DB=$(GATE_ENABLES_DB) REPORT=$(GATE_ENABLES_DIR)/gate_enables_$$mode.txt \
	    $(call layout,flow/gate_enables.tcl,$(GATE_ENABLES_DIR)/gate_enables_$$mode.log) || { tail -20 $(GATE_ENABLES_DIR)/gate_enables_$$mode.log; exit 1; }; \
	  cat $(GATE_ENABLES_DIR)/gate_enables_$$mode.txt; \
	done

# Global routing for congestion, with a map of the overflow
$(SUMS)/congestion: $(DB)/8_detail_place.odb FORCE
	$(call inputs_sum,congestion,$(DB)/8_detail_place.odb flow/congestion.tcl scripts/congestion_map.py $(COMMON_SCRIPTS) $(CONSTRAINTS))

$(REPORTS)/congestion.png: $(SUMS)/congestion
	@mkdir -p $(REPORTS)
	@echo "== congestion"
	@IN_DB=$(DB)/8_detail_place.odb REPORT=$(REPORTS)/congestion \
	  $(call layout,flow/congestion.tcl,$(LOGS)/congestion.log) || { tail -20 $(LOGS)/congestion.log; exit 1; }
	@python3 scripts/congestion_map.py $(REPORTS)/congestion.drc.rpt $(DB)/8_detail_place.def $@

congestion: $(REPORTS)/congestion.png

# Layout picture, drawn from the DEF
PICTURE_RESOLUTION ?= 2
$(REPORTS)/layout.png: $(DB)/8_detail_place.odb flow/picture.tcl
	@echo "== picture"
	@IN_DEF=$(DB)/8_detail_place.def PICTURE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }

picture: $(REPORTS)/layout.png

# The whole flow to detailed placement
place: $(REPORTS)/timing.txt $(REPORTS)/congestion.png $(REPORTS)/layout.png
	@skipped=$$(cat $(DB)/*.skipped 2>/dev/null); \
	if [ -n "$$skipped" ]; then \
	  echo "FAIL: stages skipped for missing scripts: $$skipped"; \
	  [ "$(SCAN_OPTIONAL)" = 1 ] || exit 1; \
	fi

flow-clean:
	rm -rf $(FLOW_DIR)

# Checks for CI on the placed and stitched design
CHECK_DB := $(DB)/7_scan_chains.odb
.PHONY: ci-place early-def equiv equiv-bad

ci-place: $(CHECK_DB)
	@echo "== checks"
	@for mode in $(MODES); do \
	  MODE=$$mode IN_DB=$(CHECK_DB) REPORT=$(REPORTS)/check_$$mode.txt \
	    $(call layout,flow/check_constraints.tcl,$(LOGS)/check_$$mode.log) || { tail -20 $(LOGS)/check_$$mode.log; exit 1; }; \
	done
	@IN_DB=$(CHECK_DB) REPORT=$(REPORTS)/check_layout.txt \
	  $(call layout,flow/check_layout.tcl,$(LOGS)/check_layout.log) || { tail -20 $(LOGS)/check_layout.log; exit 1; }
	@python3 scripts/ci_checks.py $(REPORTS)/check_layout.txt $(foreach mode,$(MODES),$(REPORTS)/check_$(mode).txt)

# Placed DEF for the sign-off command's early run
EARLY_DEF := $(FLOW_DIR)/early/andong_uhc.def
early-def: $(EARLY_DEF)
$(EARLY_DEF): $(CHECK_DB)
	@mkdir -p $(@D)
	@cp $(basename $(CHECK_DB)).def $@
	@echo "placed DEF for the early sign-off run: $@"

# Equivalence of the stitched netlist with the RTL
$(DB)/7_scan_chains.v: $(CHECK_DB) flow/write_netlist.tcl
	@IN_DB=$(CHECK_DB) NETLIST=$@ $(call layout,flow/write_netlist.tcl,$(LOGS)/write_netlist.log) || { tail $(LOGS)/write_netlist.log; exit 1; }

equiv: $(DB)/7_scan_chains.v
	@echo "== equivalence"
	@$(call check_equivalence,$(FLOW_DIR)/equiv,$(DB)/7_scan_chains.v)

# The same proof on a copy of the netlist with one gate changed must fail with a difference
EQUIV_BAD_NET ?= \u_core.u_hbu.u_pins.hb_ready
equiv-bad: $(DB)/7_scan_chains.v
	@echo "== equivalence of a netlist with one gate changed"
	@mkdir -p $(FLOW_DIR)/equiv_bad
	@python3 tests/cases/equiv_gate.py $(DB)/7_scan_chains.v '$(EQUIV_BAD_NET)' $(FLOW_DIR)/equiv_bad/netlist.v
	@$(call check_equivalence,$(FLOW_DIR)/equiv_bad/check,$(FLOW_DIR)/equiv_bad/netlist.v) | tee $(FLOW_DIR)/equiv_bad/result.txt; \
	if grep -q '^top: exit 1 ' $(FLOW_DIR)/equiv_bad/result.txt; then echo "PASS: the changed gate was found"; \
	else echo "FAIL: the changed gate was not found"; exit 1; fi
