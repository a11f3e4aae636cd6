# Own checks of the targets that sign-off does not measure
#
# Each check reads the flow's results in place, fails when an input is missing, and counts as
# open where its failing key stands in signoff/pending. checks-selftest runs each one on the bad
# inputs that tests/cases/ makes, and on a missing input, and passes only where every one fails.

CHECK_DIR ?= $(BUILD)/dft
CASES_DIR ?= $(CHECK_DIR)/cases
FLOW_DB_DIR ?= $(BUILD)/flow/db
SCAN_SWAP_DB ?= $(FLOW_DB_DIR)/4_scan_swap.odb
PLACED_DB ?= $(FLOW_DB_DIR)/8_detail_place.odb
# The chain description of the routed layout: the release's for an engineering change
SCAN_CHAINS ?= $(LAYOUT_CHAINS)
ROUTED_DB ?= $(BUILD)/route/db/12_final.odb
ROUTED_SPEF ?= $(BUILD)/route/db/12_final.spef
CHECK_GDS ?= $(BUILD)/route/gds/andong_uhc.gds
SIGNOFF_REPORT ?= $(BUILD)/signoff/andong_uhc/report.json
# The flow extracts one set of parasitics; sign-off's own, one for each corner, can stand in
CORNER_SPEF ?= $(ROUTED_SPEF)

# Kit views by corner, read in place
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
corner_libs = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach macro,$(CHECK_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(3).lib)
LIBS_slow := $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
LIBS_typ := $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
LIBS_fast := $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
CHECK_CORNERS ?= slow typ fast
CHECK_MODES ?= func shift capture mbist
KIT_MODELS := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach model,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal $(CHECK_MACROS),\
    $(KIT_REF)/sg13g2_sram/verilog/$(model).v)

CHECKS := check-scan-shift check-scan-capture check-xcheck check-ir-share check-tm2 check-hold-area \
  check-utilization check-floorplan check-clock-slew equiv-final equiv-release check-unit check-correlation \
  check-power
.PHONY: checks checks-selftest $(CHECKS) check-scan-shift-netlist check-scan-capture-netlist check-xcheck-netlist power-split

# Every check, each one whatever the others gave
checks:
	@failed=""; for check in $(CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; echo "checks failed:$${failed:- none}"; test -z "$$failed"

# $(call need,FILES): stop with a failure when an input is missing
need = for file in $(1); do test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; done

# $(call verdict,LOG): the check's lines, and its exit status weighed against signoff/pending
verdict = status=$$?; python3 scripts/verdict.py $(1) $$status

# $(call write_netlist,DB,NETLIST,LOG): the Verilog netlist of a layout database
write_netlist = IN_DB=$(1) NETLIST=$(2) $(call layout,scripts/db_netlist.tcl,$(3)) || { tail -5 $(3); exit 1; }

# $(call layout_check,SCRIPT,NAME,ENV): a check in the layout tool
define layout_check
@mkdir -p $(CHECK_DIR)
@$(3) $(call layout,$(1),$(CHECK_DIR)/$(2).log); $(call verdict,$(CHECK_DIR)/$(2).log)
endef

# Scan shift through every chain of a netlist, by default one written from the routed database
SCAN_DB ?= $(ROUTED_DB)
SCAN_NETLIST ?= $(CHECK_DIR)/shift/netlist.v
SCAN_WORK ?= $(CHECK_DIR)/shift
SCAN_SEED ?= 1
SCAN_VCD ?=

check-scan-shift:
	@$(call need,$(SCAN_DB))
	@mkdir -p $(CHECK_DIR)/shift
	@$(call write_netlist,$(SCAN_DB),$(CHECK_DIR)/shift/netlist.v,$(CHECK_DIR)/shift/netlist.log)
	@$(MAKE) --no-print-directory check-scan-shift-netlist SCAN_NETLIST=$(CHECK_DIR)/shift/netlist.v

check-scan-shift-netlist:
	@$(call need,$(SCAN_NETLIST) $(SCAN_CHAINS))
	@mkdir -p $(SCAN_WORK)
	@$(PIN) python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_WORK) \
	  --seed $(SCAN_SEED) $(if $(SCAN_VCD),--vcd $(SCAN_VCD)) > $(SCAN_WORK)/check.log 2>&1; \
	  $(call verdict,$(SCAN_WORK)/check.log)

# Scan capture: after each load one functional clock pulses once, and the registers on it must
# take their D (where their clock gate is open) while the others hold
CAPTURE_DB ?= $(ROUTED_DB)
CAPTURE_NETLIST ?= $(CHECK_DIR)/capture/netlist.v
CAPTURE_WORK ?= $(CHECK_DIR)/capture
CAPTURE_SEED ?= 1

check-scan-capture:
	@$(call need,$(CAPTURE_DB))
	@mkdir -p $(CHECK_DIR)/capture
	@$(call write_netlist,$(CAPTURE_DB),$(CHECK_DIR)/capture/netlist.v,$(CHECK_DIR)/capture/netlist.log)
	@$(MAKE) --no-print-directory check-scan-capture-netlist CAPTURE_NETLIST=$(CHECK_DIR)/capture/netlist.v

check-scan-capture-netlist:
	@$(call need,$(CAPTURE_NETLIST) $(SCAN_CHAINS))
	@mkdir -p $(CAPTURE_WORK)
	@$(PIN) python3 -u scripts/scan_capture.py --netlist $(CAPTURE_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(CAPTURE_WORK) --seed $(CAPTURE_SEED) > $(CAPTURE_WORK)/check.log 2>&1; \
	  $(call verdict,$(CAPTURE_WORK)/check.log)

# Four-state run: no control output unknown after reset, on the RTL or on a netlist
XCHECK ?= tools/xcheck.sh
XCHECK_DB ?= $(ROUTED_DB)
XCHECK_PLUSARGS ?=

check-xcheck:
	@mkdir -p $(CHECK_DIR)/xcheck
	@printf '%s\n' +define+FUNCTIONAL $(RTL_FILES) $(KIT_MODELS) tb/xcheck_tb.sv > $(CHECK_DIR)/xcheck/rtl.f
	@$(call need,$(RTL_FILES) $(KIT_MODELS))
	@$(PIN) $(XCHECK) $(CHECK_DIR)/xcheck/rtl.f xcheck_tb $(CHECK_DIR)/xcheck/rtl.log $(XCHECK_PLUSARGS); \
	  $(call verdict,$(CHECK_DIR)/xcheck/rtl.log)

check-xcheck-netlist:
	@$(call need,$(XCHECK_DB) $(KIT_MODELS))
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(call write_netlist,$(XCHECK_DB),$(CHECK_DIR)/xcheck/netlist.v,$(CHECK_DIR)/xcheck/netlist_write.log)
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_DIR)/xcheck/netlist.v $(KIT_MODELS) tb/xcheck_tb.sv > $(CHECK_DIR)/xcheck/netlist.f
	@$(PIN) $(XCHECK) $(CHECK_DIR)/xcheck/netlist.f xcheck_tb $(CHECK_DIR)/xcheck/netlist.log $(XCHECK_PLUSARGS); \
	  $(call verdict,$(CHECK_DIR)/xcheck/netlist.log)

# Scan-shift power against the workload's, and the drop that sign-off measured
IR_DB ?= $(ROUTED_DB)
IR_SPEF ?= $(call CORNER_SPEF,typ)
WORKLOAD_VCD ?=
WORKLOAD_SCOPE ?= andong_uhc_tb/dut
IR_DIR := $(CHECK_DIR)/ir
power_of = IN_DB=$(IR_DB) LIBS="$(LIBS_typ)" SPEF=$(IR_SPEF) KIT_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SDC=constraints/$(1).sdc VCD=$(2) SCOPE=$(3) OUT=$(IR_DIR)/$(4).txt \
  $(call layout,scripts/activity_power.tcl,$(IR_DIR)/$(4).log) || { tail -5 $(IR_DIR)/$(4).log; exit 1; }

check-ir-share:
	@$(call need,$(IR_DB) $(IR_SPEF) $(SCAN_CHAINS) $(if $(WORKLOAD_VCD),$(WORKLOAD_VCD),$(SIGNOFF_REPORT)))
	@mkdir -p $(IR_DIR)
	@$(MAKE) --no-print-directory check-scan-shift SCAN_DB=$(IR_DB) SCAN_WORK=$(IR_DIR)/shift SCAN_VCD=$(IR_DIR)/shift.vcd
	@$(call power_of,shift,$(IR_DIR)/shift.vcd,scan_shift_tb/dut,shift_power)
	@$(if $(WORKLOAD_VCD),$(call power_of,func,$(WORKLOAD_VCD),$(WORKLOAD_SCOPE),workload_power))
	@python3 scripts/ir_share.py --shift $(IR_DIR)/shift_power.txt \
	  $(if $(WORKLOAD_VCD),--workload $(IR_DIR)/workload_power.txt) \
	  $(if $(wildcard $(SIGNOFF_REPORT)),--signoff $(SIGNOFF_REPORT)) > $(IR_DIR)/check.log 2>&1; \
	  $(call verdict,$(IR_DIR)/check.log)

# Sign-off's workload power against release 1.3's target, 15% below release 1.2's 83.40 mW
POWER_TARGET ?= 70.9

check-power:
	@$(call need,$(SIGNOFF_REPORT))
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/power_target.py $(SIGNOFF_REPORT) --target $(POWER_TARGET) > $(CHECK_DIR)/power_target.log 2>&1; \
	  $(call verdict,$(CHECK_DIR)/power_target.log)

# Register groups behind each clock gate of the synthesized netlist, with the duty of the gate
# duty run (the unit bench gate_duty), written as a duty file for make power-split
GATE_DUTY_TABLE ?= $(UNIT_OUT)/gate_duty.tsv
GATE_GROUPS_DIR ?= $(BUILD)/gate_groups
# With the folder of a sign-off run before the gates, also each register's power then, from that
# run's instance table, and its saving at its duty
GATE_RELEASE_POWER ?=
.PHONY: gate-groups gate-duty

gate-duty:
	@$(MAKE) --no-print-directory check-unit UNIT_BENCHES=gate_duty

gate-groups:
	@$(call need,$(DB)/1_synth.v $(GATE_DUTY_TABLE))
	@mkdir -p $(GATE_GROUPS_DIR)
	@rm -f $(GATE_GROUPS_DIR)/savings.txt
	@python3 scripts/gate_groups.py $(DB)/1_synth.v $(GATE_DUTY_TABLE) --groups $(GATE_GROUPS_DIR)/group_duty.tsv \
	  --gates $(GATE_GROUPS_DIR)/gates.tsv $(if $(GATE_RELEASE_POWER),--release-power $(GATE_RELEASE_POWER) \
	  --table $(GATE_GROUPS_DIR)/savings.txt) > $(GATE_GROUPS_DIR)/gate_groups.txt; status=$$?; \
	  cat $(GATE_GROUPS_DIR)/gate_groups.txt $(if $(GATE_RELEASE_POWER),$(GATE_GROUPS_DIR)/savings.txt); exit $$status

# Power of a sign-off run by group, unit and clock tree, and the saving of register clock gates
# at the duties of POWER_DUTY (group and duty, tab-separated)
POWER_SPLIT_DIR ?= $(BUILD)/signoff/andong_uhc
POWER_SPLIT_WORK ?= $(BUILD)/power_split
POWER_DUTY ?=

power-split:
	@mkdir -p $(POWER_SPLIT_WORK)
	@$(PIN) python3 scripts/power_split.py $(POWER_SPLIT_DIR) --work $(POWER_SPLIT_WORK) $(if $(POWER_DUTY),--duty $(POWER_DUTY)) \
	  > $(POWER_SPLIT_WORK)/power_split.rst 2>&1; status=$$?; cat $(POWER_SPLIT_WORK)/power_split.rst; exit $$status

# Power of a placed database with its clock tree, before routing: the chip bench's workload run on
# the database's netlist, its activity read back at the typical corner on wires estimated from
# placement. Not one of the checks, since the engineering change's layout has no tree stage.
POWER_DB ?= $(BUILD)/route/db/9_cts.odb
POWER_DIR ?= $(BUILD)/power
POWER_TEST ?= +test=workload
POWER_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_SCOPE ?= andong_uhc_tb/dut
POWER_SAIF ?= $(POWER_DIR)/workload.saif
POWER_SIM_LOG ?= $(POWER_DIR)/sim/run.log
.PHONY: power-estimate power-estimate-activity

power-estimate:
	@$(call need,$(POWER_DB))
	@mkdir -p $(POWER_DIR)/sim
	@$(call write_netlist,$(POWER_DB),$(POWER_DIR)/netlist.v,$(POWER_DIR)/netlist.log)
	@$(PIN) python3 scripts/workload_files.py --netlist $(POWER_DIR)/netlist.v --work $(POWER_DIR)/sim --list $(POWER_DIR)/sim/files.f
	@rm -f $(POWER_SAIF) $(POWER_SIM_LOG)
	@$(call simulate_activity,$(POWER_DIR)/sim/files.f,andong_uhc_tb,andong_uhc,$(subst /,.,$(POWER_SCOPE)),$(POWER_SAIF),\
	  $(POWER_TEST) +period_ns=$(POWER_PERIOD),$(POWER_SIM_LOG)) \
	  || { status=$$?; tail -5 $(POWER_SIM_LOG); \
	       echo "FAIL power-estimate: the simulation ended with $$status, its last line: $$(awk NF $(POWER_SIM_LOG) | tail -1)"; exit 1; }
	@$(MAKE) --no-print-directory power-estimate-activity POWER_SAIF=$(POWER_SAIF) POWER_SIM_LOG=$(POWER_SIM_LOG)

# The layout tool's part, on a finished simulation
power-estimate-activity:
	@$(call need,$(POWER_DB) $(POWER_SAIF) $(POWER_SIM_LOG))
	@mkdir -p $(POWER_DIR)
	@test "$$(awk NF $(POWER_SIM_LOG) | tail -1)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(POWER_SIM_LOG) \
	  || { tail -3 $(POWER_SIM_LOG); echo "FAIL power-estimate: $(POWER_SIM_LOG) does not end with BENCH PASS"; exit 1; }
	@rm -f $(POWER_DIR)/summary.txt $(POWER_DIR)/instances.tsv
	@POWER_DB=$(POWER_DB) SAIF=$(POWER_SAIF) SAIF_SCOPE=$(POWER_SCOPE) SUMMARY=$(POWER_DIR)/summary.txt \
	  INSTANCES=$(POWER_DIR)/instances.tsv $(call layout,scripts/power_estimate.tcl,$(POWER_DIR)/power.log) \
	  || { grep -E '^FAIL|ERROR|^Error' $(POWER_DIR)/power.log || tail -5 $(POWER_DIR)/power.log; \
	       echo "FAIL power-estimate: the layout tool stopped (see $(POWER_DIR)/power.log)"; exit 1; }
	@python3 scripts/power_report.py --summary $(POWER_DIR)/summary.txt --instances $(POWER_DIR)/instances.tsv \
	  --label $(POWER_DB) > $(POWER_DIR)/report.txt; status=$$?; cat $(POWER_DIR)/report.txt; exit $$status

# TopMetal2 spacing of wide lines on the final GDS
check-tm2:
	@mkdir -p $(CHECK_DIR)
	@$$PYTHON_EXE scripts/tm2_spacing.py $(CHECK_GDS) --report $(CHECK_DIR)/tm2_spacing.lyrdb > $(CHECK_DIR)/tm2.log 2>&1; \
	  $(call verdict,$(CHECK_DIR)/tm2.log)

# Hold buffers under 10% of the cell area, after hold repair
HOLD_DB ?= $(ROUTED_DB)

check-hold-area:
	@$(call need,$(HOLD_DB))
	$(call layout_check,scripts/hold_area.tcl,hold_area,IN_DB=$(HOLD_DB))

# Core utilization by the specification: cells with scan flops and macros over the core
check-utilization:
	@$(call need,$(SCAN_SWAP_DB))
	$(call layout_check,scripts/core_utilization.tcl,utilization,IN_DB=$(SCAN_SWAP_DB))

# Floorplan and scan targets of the placed design and the flow's settings
# The routed database by default, so that the routing-layers item reads every signal wire
FLOORPLAN_DB ?= $(ROUTED_DB)
check-floorplan:
	@$(call need,$(FLOORPLAN_DB))
	$(call layout_check,scripts/floorplan_check.tcl,floorplan,IN_DB=$(FLOORPLAN_DB))

# Slew at every clock tree pin, for each corner and mode, where the constraints limit it
CLOCK_SLEW_DB ?= $(ROUTED_DB)
CLOCK_SLEW_SDC ?= constraints/$(1).sdc

check-clock-slew:
	@$(call need,$(CLOCK_SLEW_DB) $(foreach mode,$(CHECK_MODES),$(call CLOCK_SLEW_SDC,$(mode))))
	@mkdir -p $(CHECK_DIR)/clock_slew
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	  IN_DB=$(CLOCK_SLEW_DB) LIBS="$(LIBS_$(corner))" SDC=$(call CLOCK_SLEW_SDC,$(mode)) SPEF=$(call CORNER_SPEF,$(corner)) \
	  CORNER=$(corner) MODE=$(mode) $(call layout,scripts/clock_slew.tcl,$(CHECK_DIR)/clock_slew/$(corner)_$(mode).log); \
	  $(call verdict,$(CHECK_DIR)/clock_slew/$(corner)_$(mode).log) || failed=1;)) \
	exit $$failed

# The post-route repair stage's worst ends beside sign-off's, in every mode and corner
ECO_ENDS ?= $(BUILD)/route/reports/eco_ends.tsv
SIGNOFF_OUT ?= $(dir $(SIGNOFF_REPORT))

check-correlation:
	@$(call need,$(ECO_ENDS) $(SIGNOFF_REPORT))
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/timing_correlation.py $(ECO_ENDS) $(SIGNOFF_OUT) > $(CHECK_DIR)/correlation.txt 2>&1; \
	  $(call verdict,$(CHECK_DIR)/correlation.txt)

# Release 1.3's RTL against release 1.2's, register for register, with each clock gate read as
# the load enable of its registers. Later RTL mends behaviour that release 1.2 shares, so it is
# no longer equal to either release and the proof stays on the gated release as committed.
RELEASE_COMMIT ?= eed9ab6
RELEASE_GATED ?= dae84fb
RELEASE_RTL ?= $(CHECK_DIR)/release_gated/rtl
RELEASE_EQUIV_DIR ?= $(CHECK_DIR)/equiv_release

$(CHECK_DIR)/release_gated/rtl: FORCE
	@rm -rf $(CHECK_DIR)/release_gated && mkdir -p $(CHECK_DIR)/release_gated
	@git archive $(RELEASE_GATED) rtl | tar -x -C $(CHECK_DIR)/release_gated \
	  || { echo "FAIL: rtl/ of $(RELEASE_GATED) cannot be read"; exit 1; }

equiv-release: $(if $(filter $(CHECK_DIR)/release_gated/rtl,$(RELEASE_RTL)),$(CHECK_DIR)/release_gated/rtl)
	@echo "== equivalence of $(RELEASE_RTL) with the RTL of $(RELEASE_COMMIT)"
	@$(call check_release_equivalence,$(RELEASE_EQUIV_DIR),$(RELEASE_RTL),$(RELEASE_COMMIT))

# Unit benches of single modules, on the RTL or on a copy of it
UNIT_OUT ?= $(BUILD)/test_unit/sim
UNIT_RTL ?= rtl
UNIT_BENCHES ?= mbist sync_reset sram_hold issue_reset wback_token pdma_payload clock_gate wback_race
UNIT_GATE_MODEL ?= tests/unit/sg13g2_slgcp_1.sv

check-unit:
	@mkdir -p $(UNIT_OUT)
	@UNIT_OUT=$(UNIT_OUT) UNIT_RTL=$(UNIT_RTL) UNIT_BENCHES="$(UNIT_BENCHES)" UNIT_GATE_MODEL=$(UNIT_GATE_MODEL) \
	  THREADS=$(THREADS) $(PIN) bash tests/unit/run.sh

# Each check must fail on a bad input and on a missing one, with signoff/pending left aside
SELFTESTS := selftest-scan-shift selftest-scan-capture selftest-xcheck selftest-ir-share selftest-tm2 \
  selftest-hold-area selftest-utilization selftest-floorplan selftest-clock-slew selftest-clock-tree selftest-unit \
  views-selftest selftest-correlation selftest-power-split selftest-equiv-release selftest-power-estimate \
  selftest-gate-groups selftest-power
.PHONY: $(SELFTESTS)
export CHECK_STRICT := $(if $(filter checks-selftest selftest-%,$(MAKECMDGOALS)),1,$(CHECK_STRICT))

checks-selftest:
	@failed=""; for test in $(SELFTESTS); do \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; echo "selftests failed:$${failed:- none}"; test -z "$$failed"

# $(call expect_fail,NAME,MAKE ARGUMENTS)
define expect_fail
@mkdir -p $(CASES_DIR)
@if $(MAKE) --no-print-directory $(2) > $(CASES_DIR)/$(1).log 2>&1; then \
  echo "FAIL selftest $(1): the check passed"; tail -5 $(CASES_DIR)/$(1).log; exit 1; \
else \
  echo "pass selftest $(1), which failed with:"; grep -E '^FAIL' $(CASES_DIR)/$(1).log | head -5 | sed 's/^/    /'; \
fi
endef

# $(call make_case,SCRIPT,IN_DB,OUT_DB): a bad database from a good one
define make_case
@mkdir -p $(CASES_DIR)
@$(call need,$(2))
@IN_DB=$(2) OUT_DB=$(3) $(call layout,$(1),$(3).log) || { tail -5 $(3).log; exit 1; }
endef

selftest-scan-shift:
	@$(call need,$(SCAN_DB) $(SCAN_CHAINS))
	@mkdir -p $(CASES_DIR)
	@$(call write_netlist,$(SCAN_DB),$(CASES_DIR)/shift_good.v,$(CASES_DIR)/shift_good.log)
	@python3 tests/cases/scan_break.py $(CASES_DIR)/shift_good.v $(SCAN_CHAINS) $(CASES_DIR)/shift_bad.v
	$(call expect_fail,scan_shift,check-scan-shift-netlist SCAN_NETLIST=$(CASES_DIR)/shift_bad.v SCAN_WORK=$(CASES_DIR)/shift)
	$(call expect_fail,scan_shift_missing,check-scan-shift-netlist SCAN_NETLIST=$(CASES_DIR)/shift_good.v \
	  SCAN_CHAINS=$(CASES_DIR)/missing.json SCAN_WORK=$(CASES_DIR)/shift)

selftest-scan-capture:
	@$(call need,$(CAPTURE_DB) $(SCAN_CHAINS))
	@mkdir -p $(CASES_DIR)
	@$(call write_netlist,$(CAPTURE_DB),$(CASES_DIR)/capture_good.v,$(CASES_DIR)/capture_netlist.log)
	@python3 tests/cases/capture_cases.py $(CASES_DIR)/capture_good.v $(SCAN_CHAINS) $(CASES_DIR)
	@$(MAKE) --no-print-directory check-scan-capture-netlist CAPTURE_NETLIST=$(CASES_DIR)/capture_good.v \
	  CAPTURE_WORK=$(CASES_DIR)/capture > $(CASES_DIR)/scan_capture_good.log 2>&1 \
	  || { echo "FAIL selftest scan_capture_good: the good case failed"; tail -5 $(CASES_DIR)/scan_capture_good.log; exit 1; }
	@echo "pass selftest scan_capture_good, which passed with:"; grep -E '^pass' $(CASES_DIR)/scan_capture_good.log | sed 's/^/    /'
	$(call expect_fail,scan_capture_enable,check-scan-capture-netlist CAPTURE_NETLIST=$(CASES_DIR)/capture_bad_enable.v \
	  CAPTURE_WORK=$(CASES_DIR)/capture)
	$(call expect_fail,scan_capture_clock,check-scan-capture-netlist CAPTURE_NETLIST=$(CASES_DIR)/capture_bad_clock.v \
	  CAPTURE_WORK=$(CASES_DIR)/capture)
	$(call expect_fail,scan_capture_missing,check-scan-capture-netlist CAPTURE_NETLIST=$(CASES_DIR)/capture_good.v \
	  SCAN_CHAINS=$(CASES_DIR)/missing.json CAPTURE_WORK=$(CASES_DIR)/capture)

selftest-xcheck:
	$(call expect_fail,xcheck,check-xcheck XCHECK_PLUSARGS=+no_reset)
	$(call expect_fail,xcheck_missing,check-xcheck-netlist XCHECK_DB=$(CASES_DIR)/missing.odb)

selftest-ir-share:
	$(call expect_fail,ir_share,check-ir-share SIGNOFF_REPORT=$(CURDIR)/tests/cases/ir_share_report.json WORKLOAD_VCD=)
	$(call expect_fail,ir_share_missing,check-ir-share IR_DB=$(CASES_DIR)/missing.odb)

selftest-tm2:
	@mkdir -p $(CASES_DIR)
	@$$PYTHON_EXE tests/cases/tm2_cases.py $(CASES_DIR)
	@$(MAKE) --no-print-directory check-tm2 CHECK_GDS=$(CASES_DIR)/tm2_good.gds > $(CASES_DIR)/tm2_good.log 2>&1 \
	  || { echo "FAIL selftest tm2_good: the good case failed"; tail -5 $(CASES_DIR)/tm2_good.log; exit 1; }
	$(call expect_fail,tm2_gap,check-tm2 CHECK_GDS=$(CASES_DIR)/tm2_bad_gap.gds)
	$(call expect_fail,tm2_slot,check-tm2 CHECK_GDS=$(CASES_DIR)/tm2_bad_slot.gds)
	$(call expect_fail,tm2_missing,check-tm2 CHECK_GDS=$(CASES_DIR)/missing.gds)

selftest-hold-area:
	$(call make_case,tests/cases/hold_bad.tcl,$(HOLD_DB),$(CASES_DIR)/hold_bad.odb)
	$(call expect_fail,hold_area,check-hold-area HOLD_DB=$(CASES_DIR)/hold_bad.odb)
	$(call expect_fail,hold_area_missing,check-hold-area HOLD_DB=$(CASES_DIR)/missing.odb)

selftest-utilization:
	$(call make_case,tests/cases/utilization_bad.tcl,$(SCAN_SWAP_DB),$(CASES_DIR)/utilization_bad.odb)
	$(call expect_fail,utilization,check-utilization SCAN_SWAP_DB=$(CASES_DIR)/utilization_bad.odb)
	$(call expect_fail,utilization_missing,check-utilization SCAN_SWAP_DB=$(CASES_DIR)/missing.odb)

selftest-floorplan:
	$(call make_case,tests/cases/floorplan_bad.tcl,$(PLACED_DB),$(CASES_DIR)/floorplan_bad.odb)
	$(call expect_fail,floorplan,check-floorplan FLOORPLAN_DB=$(CASES_DIR)/floorplan_bad.odb)
	$(call make_case,tests/cases/wire_bad.tcl,$(ROUTED_DB),$(CASES_DIR)/wire_bad.odb)
	$(call expect_fail,floorplan_wire,check-floorplan FLOORPLAN_DB=$(CASES_DIR)/wire_bad.odb)
	$(call expect_fail,floorplan_missing,check-floorplan FLOORPLAN_DB=$(CASES_DIR)/missing.odb)

selftest-clock-slew:
	$(call expect_fail,clock_slew,check-clock-slew CLOCK_SLEW_SDC=tests/cases/clock_slew_tight.sdc CHECK_MODES=func)
	$(call expect_fail,clock_slew_missing,check-clock-slew CLOCK_SLEW_DB=$(CASES_DIR)/missing.odb)

# The stage's worst setup end of func_slow read 0.1 ns later than it was
selftest-correlation:
	@$(call need,$(ECO_ENDS))
	@mkdir -p $(CASES_DIR)
	@awk -F'\t' -v OFS='\t' '$$1 == "func_slow" && $$2 == "max" && !done { $$3 = sprintf("%.4f", $$3 - 0.1); done = 1 } 1' \
	  $(ECO_ENDS) > $(CASES_DIR)/eco_ends_late.tsv
	$(call expect_fail,correlation,check-correlation ECO_ENDS=$(CASES_DIR)/eco_ends_late.tsv)
	$(call expect_fail,correlation_missing,check-correlation ECO_ENDS=$(CASES_DIR)/missing.tsv)

# The power split of a sign-off folder whose instance table is cut short, or lacks the rows of the hb_data pads
POWER_SPLIT_CASES := $(CASES_DIR)/power_split
POWER_SPLIT_INPUTS := report.json power/clocks.log layout/final.odb power/instances.tsv

# $(call power_split_case,NAME): a copy of the sign-off folder that links every input but the instance table
define power_split_case
@rm -rf $(POWER_SPLIT_CASES)/$(1)
@mkdir -p $(POWER_SPLIT_CASES)/$(1)/power $(POWER_SPLIT_CASES)/$(1)/layout
@$(foreach file,$(filter-out power/instances.tsv,$(POWER_SPLIT_INPUTS)),\
  ln -s $(abspath $(POWER_SPLIT_DIR)/$(file)) $(POWER_SPLIT_CASES)/$(1)/$(file);)
endef

selftest-power-split:
	@$(call need,$(addprefix $(POWER_SPLIT_DIR)/,$(POWER_SPLIT_INPUTS)))
	@mkdir -p $(POWER_SPLIT_CASES)
	@$(MAKE) --no-print-directory power-split POWER_SPLIT_WORK=$(POWER_SPLIT_CASES)/good > $(POWER_SPLIT_CASES)/good.log 2>&1 \
	  || { echo "FAIL selftest power_split_good: the sign-off folder failed"; tail -5 $(POWER_SPLIT_CASES)/good.log; exit 1; }
	@echo "pass selftest power_split_good, which passed with:"; grep -E '^The five groups' $(POWER_SPLIT_CASES)/good.log | sed 's/^/    /'
	$(call power_split_case,cut)
	@head -c 5000000 $(POWER_SPLIT_DIR)/power/instances.tsv > $(POWER_SPLIT_CASES)/cut/power/instances.tsv
	$(call expect_fail,power_split_cut,power-split POWER_SPLIT_DIR=$(POWER_SPLIT_CASES)/cut POWER_SPLIT_WORK=$(POWER_SPLIT_CASES)/cut_work)
	$(call power_split_case,no_data_pads)
	@grep -v '^u_pad_hb_data_' $(POWER_SPLIT_DIR)/power/instances.tsv > $(POWER_SPLIT_CASES)/no_data_pads/power/instances.tsv
	$(call expect_fail,power_split_sum,power-split POWER_SPLIT_DIR=$(POWER_SPLIT_CASES)/no_data_pads \
	  POWER_SPLIT_WORK=$(POWER_SPLIT_CASES)/no_data_pads_work)
	$(call expect_fail,power_split_missing,power-split POWER_SPLIT_DIR=$(CASES_DIR)/missing)

# A good estimate first, then its activity without the cells' nets, its activity read under a scope
# that names nothing, a workload run that fails (a test that the bench does not know), the good
# activity beside a run log that ends in BENCH FAIL, and a missing database. The engineering
# change's layout has no tree stage, so there the routed database stands in.
POWER_CASE_DB ?= $(if $(filter eco,$(LAYOUT)),$(ROUTED_DB),$(POWER_DB))
POWER_CASES := $(CASES_DIR)/power

selftest-power-estimate:
	@$(call need,$(POWER_CASE_DB))
	@mkdir -p $(POWER_CASES)
	@$(MAKE) --no-print-directory power-estimate POWER_DB=$(POWER_CASE_DB) POWER_DIR=$(POWER_CASES)/good \
	  > $(CASES_DIR)/power_good.log 2>&1 \
	  || { echo "FAIL selftest power_good: the good case failed"; tail -5 $(CASES_DIR)/power_good.log; exit 1; }
	@echo "pass selftest power_good, which passed with:"; grep -E '^(pins with|power_estimate_mw)' $(CASES_DIR)/power_good.log | sed 's/^/    /'
	@python3 tests/cases/saif_cells_removed.py $(POWER_CASES)/good/workload.saif $(POWER_CASES)/cells_removed.saif $(POWER_SCOPE)
	$(call expect_fail,power_nets,power-estimate-activity POWER_DB=$(POWER_CASE_DB) POWER_DIR=$(POWER_CASES)/nets \
	  POWER_SAIF=$(POWER_CASES)/cells_removed.saif POWER_SIM_LOG=$(POWER_CASES)/good/sim/run.log)
	$(call expect_fail,power_scope,power-estimate-activity POWER_DB=$(POWER_CASE_DB) POWER_DIR=$(POWER_CASES)/scope \
	  POWER_SAIF=$(POWER_CASES)/good/workload.saif POWER_SIM_LOG=$(POWER_CASES)/good/sim/run.log POWER_SCOPE=andong_uhc_tb/none)
	$(call expect_fail,power_bench,power-estimate POWER_DB=$(POWER_CASE_DB) POWER_DIR=$(POWER_CASES)/bench POWER_TEST=+test=no_such_test)
	@sed '$$s/.*/BENCH FAIL/' $(POWER_CASES)/good/sim/run.log > $(POWER_CASES)/run_failed.log
	$(call expect_fail,power_log,power-estimate-activity POWER_DB=$(POWER_CASE_DB) POWER_DIR=$(POWER_CASES)/log \
	  POWER_SAIF=$(POWER_CASES)/good/workload.saif POWER_SIM_LOG=$(POWER_CASES)/run_failed.log)
	$(call expect_fail,power_missing,power-estimate POWER_DB=$(CASES_DIR)/missing.odb POWER_DIR=$(POWER_CASES)/missing)

# The unit benches on copies of the RTL with one change each, which no pin of the chip shows
UNIT_CASES := $(CASES_DIR)/unit

# $(call expect_unit_fail,CASE,BENCH[,MAKE ARGUMENTS]): BENCH must fail in its runs, not in its build,
# on copy CASE
define expect_unit_fail
@$(MAKE) --no-print-directory check-unit UNIT_RTL=$(UNIT_CASES)/$(1)/rtl UNIT_BENCHES=$(2) \
  UNIT_OUT=$(UNIT_CASES)/$(1)/sim $(3) > $(UNIT_CASES)/$(1).log 2>&1; \
if grep -q '^FAIL  $(2)' $(UNIT_CASES)/$(1).log && ! grep -q '^FAIL  build' $(UNIT_CASES)/$(1).log; then \
  echo "pass selftest unit_$(1), which failed with:"; grep -E '^FAIL' $(UNIT_CASES)/$(1).log | head -5 | sed 's/^/    /'; \
else \
  echo "FAIL selftest unit_$(1): $(2) did not fail in its runs"; tail -5 $(UNIT_CASES)/$(1).log; exit 1; \
fi
endef

selftest-unit:
	@mkdir -p $(UNIT_CASES)
	@python3 tests/unit/rtl_cases.py $(UNIT_CASES)
	@$(MAKE) --no-print-directory check-unit UNIT_BENCHES="sync_reset sram_hold issue_reset wback_token pdma_payload clock_gate" \
	  UNIT_OUT=$(UNIT_CASES)/good > $(UNIT_CASES)/good.log 2>&1 \
	  || { echo "FAIL selftest unit_good: the committed RTL failed"; tail -5 $(UNIT_CASES)/good.log; exit 1; }
	@echo "pass selftest unit_good, which passed with:"; grep -E '^pass' $(UNIT_CASES)/good.log | sed 's/^/    /'
	$(call expect_unit_fail,reset_stage,sync_reset)
	$(call expect_unit_fail,read_gate_test_pin,sram_hold)
	$(call expect_unit_fail,issue_next_reset,issue_reset)
	$(call expect_unit_fail,wback_token_compute,wback_token)
	$(call expect_unit_fail,wback_read_wait,wback_token)
	$(call expect_unit_fail,wback_read_wait,wback_race)
	$(call expect_unit_fail,pdma_window_pop,pdma_payload)
	$(call expect_unit_fail,gate_edge_late,clock_gate,UNIT_GATE_MODEL=$(UNIT_CASES)/gate_edge_late/sg13g2_slgcp_1.sv)
	$(call expect_unit_fail,gate_no_latch,clock_gate,UNIT_GATE_MODEL=$(UNIT_CASES)/gate_no_latch/sg13g2_slgcp_1.sv)

# The power check must fail on a report over the target and on one without the power figure
selftest-power:
	@$(call need,$(SIGNOFF_REPORT))
	@mkdir -p $(CASES_DIR)
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['power_mw'] = $(POWER_TARGET) + 0.1; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(SIGNOFF_REPORT) $(CASES_DIR)/power_over.json
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['figures']['power_mw']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(SIGNOFF_REPORT) $(CASES_DIR)/power_missing.json
	$(call expect_fail,power_over,check-power SIGNOFF_REPORT=$(CASES_DIR)/power_over.json)
	$(call expect_fail,power_missing,check-power SIGNOFF_REPORT=$(CASES_DIR)/power_missing.json)

# The group table must fail on a duty table without one of the netlist's gates (the frame list's
# macro gate, which every netlist has), and on a cut line
GATE_GROUPS_CASES := $(CASES_DIR)/gate_groups

selftest-gate-groups:
	@test -f $(GATE_DUTY_TABLE) || $(MAKE) --no-print-directory gate-duty
	@$(call need,$(DB)/1_synth.v $(GATE_DUTY_TABLE))
	@mkdir -p $(GATE_GROUPS_CASES)
	@grep -v 'u_frame_list\.u_macro_clock_gate' $(GATE_DUTY_TABLE) > $(GATE_GROUPS_CASES)/gate_missing.tsv
	@sed '2s/\t[0-9.]*$$//' $(GATE_DUTY_TABLE) > $(GATE_GROUPS_CASES)/line_cut.tsv
	$(call expect_fail,gate_groups_missing,gate-groups GATE_DUTY_TABLE=$(GATE_GROUPS_CASES)/gate_missing.tsv GATE_GROUPS_DIR=$(GATE_GROUPS_CASES)/missing)
	$(call expect_fail,gate_groups_cut,gate-groups GATE_DUTY_TABLE=$(GATE_GROUPS_CASES)/line_cut.tsv GATE_GROUPS_DIR=$(GATE_GROUPS_CASES)/cut)

# The release proof must end in a difference, not in a refusal or a time-out, on a copy of the
# RTL whose patch leaves one term out of one clock gate's enable. The checker answers "not
# equivalent" only where it also finds a trace to a pin of the core; a difference that it proves
# at the patched group's registers without one ends undecided, and counts here when the
# diagnosis names those registers among the points that differ.
RELEASE_BAD_PATCH ?= tests/cases/release_gate_term.patch
RELEASE_BAD_POINT ?= u_issue.budget
RELEASE_CASE := $(CASES_DIR)/equiv_release

selftest-equiv-release: $(if $(filter $(CHECK_DIR)/release_gated/rtl,$(RELEASE_RTL)),$(CHECK_DIR)/release_gated/rtl)
	@$(call need,$(RELEASE_BAD_PATCH))
	@rm -rf $(RELEASE_CASE) && mkdir -p $(RELEASE_CASE)/copy && cp -r $(RELEASE_RTL) $(RELEASE_CASE)/copy/rtl
	@patch -s -p1 --forward -d $(RELEASE_CASE)/copy < $(RELEASE_BAD_PATCH) > $(RELEASE_CASE)/patch.log 2>&1 \
	  || { echo "FAIL selftest equiv_release: $(RELEASE_BAD_PATCH) does not apply to $(RELEASE_RTL)"; cat $(RELEASE_CASE)/patch.log; exit 1; }
	@$(call check_release_equivalence,$(RELEASE_CASE)/proof,$(RELEASE_CASE)/copy/rtl,$(RELEASE_COMMIT)) \
	  > $(RELEASE_CASE)/proof.log 2>&1; \
	if grep -q '^release: exit 1 ' $(RELEASE_CASE)/proof.log \
	   || grep -q '^diagnosis: points that differ.*: $(RELEASE_BAD_POINT)' $(RELEASE_CASE)/proof.log; then \
	  echo "pass selftest equiv_release, which failed with:"; grep -E '^(release:|Verdict|diagnosis: (points|suspect))' $(RELEASE_CASE)/proof.log | sed 's/^/    /'; \
	else \
	  echo "FAIL selftest equiv_release: the proof did not end in a difference"; tail -8 $(RELEASE_CASE)/proof.log; exit 1; \
	fi
	$(call expect_fail,equiv_release_missing,equiv-release RELEASE_COMMIT=no-such-release RELEASE_EQUIV_DIR=$(CASES_DIR)/equiv_release_missing)
