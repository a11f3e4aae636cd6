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
# equivalence.sh proves the RTL of uhc_core against a core synthesis with stages, and the top
# around that netlist against the layout netlist. Scan is held off (scan_en 0), and test_mode 0
# keeps the scan outputs away from hb_data, since the RTL ties them to 0 while the stitched
# netlist drives them from the chain tails. EQUIV_WALL bounds each of the two jobs.
EQUIV_WALL ?= 240
define check_equivalence
THREADS=$(THREADS) PIN="$(PIN)" EQUIV_WALL=$(EQUIV_WALL) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  bash tools/equivalence.sh $(1) $(2)
endef

# An RTL folder against a release's RTL, register for register: $(call check_release_equivalence,DIR,RTL_DIR,COMMIT)
# release_equivalence.sh reads the release from git, and reads each clock gate as the load
# enable of the registers behind it. EQUIV_WALL bounds the proof.
define check_release_equivalence
THREADS=$(THREADS) PIN="$(PIN)" EQUIV_WALL=$(EQUIV_WALL) bash tools/release_equivalence.sh $(1) $(2) $(3)
endef

# Simulation that writes the switching activity under SCOPE as SAIF, with MODULE's instances run in
# two states from zeros: $(call simulate_activity,FILE_LIST,TOP,MODULE,SCOPE,SAIF,PLUSARGS,LOG)
define simulate_activity
$(PIN) $(SIM_TOOL) sim --threads $(THREADS) -f $(1) --top $(2) --seed 1 --two-state=0 --two-state-module $(3) \
  --activity $(5) --activity-scope $(4) $(6) > $(7) 2>&1
endef
