# Tool commands of the flow

# Every run keeps to four threads on four pinned cores
THREADS ?= 4
CPUS ?= 8-11
PIN = taskset -c $(CPUS)

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck
TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done)

# Synthesis: $(call synthesize,OUT_DIR,LOG)
SYNTH_EFFORT ?= medium
define synthesize
THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(PIN) $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl $(1) > $(2) 2>&1
endef

# Layout tool: $(call layout,SCRIPT,LOG)
define layout
$(PIN) $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1
endef

# Simulator: $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
$(PIN) $(SIM_TOOL) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
endef

# Equivalence of a layout netlist against the RTL: $(call check_equivalence,DIR,NETLIST)
# The checker refuses inputs behind a link or in its own folder, so DIR is resolved and the
# inputs lie one folder below it. The pads take their logic from pad_models.v in the reference
# and from pad_cells.py in the netlist. Where the reference leaves values open (an x, a
# full_case), the job lets the netlist take any of them (golden_x: dont_care), as the reference
# writer asks.
# Scan is held off (scan_en 0), and test_mode 0 keeps the scan outputs away from hb_data,
# since the RTL ties them to 0 while the stitched netlist drives them from the chain tails.
EQUIV_LIBS = $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)
EQUIV_WALL ?= 1800
define check_equivalence
rm -rf $(1) && mkdir -p $(1)/in && \
real=$$(realpath $(1)) && \
python3 tools/pad_cells.py $(2) $$real/in/netlist.v && \
$(PIN) $(SYNTH_TOOL) ref --top andong_uhc --three-state --all-boxes --threads $(THREADS) \
  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  --findings $$real/in/findings.txt -o $$real/in/ref.v tools/pad_models.v $(RTL_FILES) > $$real/ref.log 2>&1 && \
golden_x=free && \
if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $$real/in/findings.txt; then golden_x=dont_care; fi && \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'andong_uhc'"; \
  echo "verilog_design2_top: 'andong_uhc'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$golden_x"; \
  echo "coarse_cells: true"; \
  echo "three_state: logic"; \
  echo "clock: [core_clk, ulpi_clk, hb_clk, tck]"; \
  echo "reset: {rst_n: 0, trst_n: 0}"; \
  echo "reset_cycles: 4"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $$real/job.yaml && \
cd $$real && $(PIN) $(EQUIV_TOOL) --config job.yaml > result.txt 2>&1; \
status=$$?; grep -v suspect $$real/result.txt | tail -4; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
