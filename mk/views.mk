# Hand-off views from the routed, sealed and filled layout of mk/route.mk
#
# Every view reads the final database, its GDS or the chain description of the stitching, and
# none writes the layout. VIEW_DB, VIEW_GDS and VIEW_CHAINS can name another build's files,
# which are then read as they are, without the route stages' sums.

VIEW_DB ?= $(ROUTE_DB)/12_final.odb
VIEW_GDS ?= $(FINAL_GDS)
VIEW_CHAINS ?= $(LAYOUT_CHAINS)
VIEW_WORK := $(VIEWS_DIR)/work

.PHONY: views views-gds views-lef views-netlist views-lvs-cells views-sdc views-spef views-liberty views-chains \
  views-bondpads views-tap views-selftest

# GDS
$(VIEWS_DIR)/andong_uhc.gds: $(VIEW_GDS)
	@mkdir -p $(@D) && cp $< $@

views-gds: $(VIEWS_DIR)/andong_uhc.gds

# Abstract, netlists and the constraints of each mode
VIEW_MODES := func shift capture mbist
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/andong_uhc_$(mode).sdc)
VIEW_NETLISTS := $(VIEWS_DIR)/andong_uhc.v $(VIEWS_DIR)/andong_uhc_lvs.v
VIEW_CDL := $(KIT_DIR)/cdl/sg13g2_stdcell.cdl $(KIT_DIR)/cdl/sg13g2_io.cdl \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/cdl/$(macro).cdl)

$(VIEWS_DIR)/andong_uhc.lef $(VIEW_NETLISTS) $(VIEW_SDC) &: $(VIEW_DB) flow/views.tcl $(CONSTRAINTS) $(VIEW_CDL)
	@mkdir -p $(VIEW_WORK)
	@IN_DB=$(VIEW_DB) VIEWS=$(VIEWS_DIR) VIEW_CDL="$(VIEW_CDL)" \
	  $(call layout,flow/views.tcl,$(VIEW_WORK)/views.log) || { tail $(VIEW_WORK)/views.log; exit 1; }

# LVS netlist against the cells of the GDS
# $(call lvs_cells,NETLIST,LOG)
lvs_cells = $(PIN) $$PYTHON_EXE scripts/lvs_cells.py --netlist $(1) --gds $(VIEWS_DIR)/andong_uhc.gds --cdl $(VIEW_CDL) > $(2) 2>&1

views-lvs-cells: $(VIEWS_DIR)/andong_uhc_lvs.v $(VIEWS_DIR)/andong_uhc.gds
	@$(call lvs_cells,$<,$(VIEW_WORK)/lvs_cells.log) || { cat $(VIEW_WORK)/lvs_cells.log; exit 1; }
	@tail -1 $(VIEW_WORK)/lvs_cells.log

views-lef: $(VIEWS_DIR)/andong_uhc.lef
views-netlist: $(VIEW_NETLISTS) views-lvs-cells
views-sdc: $(VIEW_SDC)

# Parasitics of each sign-off corner
# The kit's rule file holds one process corner, so sign-off extracts once and times its slow
# and fast corners with every capacitance of that extraction scaled (CAP_SCALE_* in mk/flow.mk).
# The views are made the same way from our own extraction.
SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SPEF := $(foreach corner,$(SPEF_CORNERS),$(VIEWS_DIR)/andong_uhc_$(corner).spef)

$(VIEW_WORK)/extracted.spef: $(VIEW_DB) flow/view_spef.tcl flow/rc.tcl
	@mkdir -p $(@D)
	@IN_DB=$(VIEW_DB) SPEF=$@ \
	  $(call layout,flow/view_spef.tcl,$(VIEW_WORK)/view_spef.log) || { tail $(VIEW_WORK)/view_spef.log; exit 1; }

$(VIEWS_DIR)/andong_uhc_%.spef: $(VIEW_WORK)/extracted.spef scripts/spef_corner.py
	@$(PIN) python3 scripts/spef_corner.py --scale $(CAP_SCALE_$(firstword $(subst _, ,$*))) $< $@

views-spef: $(VIEW_SPEF)

# Liberty of each corner, each written alone with its own corner's parasitics
# $(call liberty_view,CORNER,SPEF CORNER)
define liberty_view
$(VIEWS_DIR)/andong_uhc_$(1).lib: $(VIEW_DB) $(VIEWS_DIR)/andong_uhc_$(2).spef flow/view_liberty.tcl $(CONSTRAINTS)
	@IN_DB=$(VIEW_DB) VIEW_CORNER=$(1) VIEW_SPEF=$(VIEWS_DIR)/andong_uhc_$(2).spef VIEW=$$@ \
	  $$(call layout,flow/view_liberty.tcl,$(VIEW_WORK)/view_$(1).log) || { tail $(VIEW_WORK)/view_$(1).log; exit 1; }
endef
$(eval $(call liberty_view,slow,slow_1p08V_125C))
$(eval $(call liberty_view,typ,typ_1p20V_25C))
$(eval $(call liberty_view,fast,fast_1p32V_m40C))
VIEW_LIBERTY := $(foreach corner,slow typ fast,$(VIEWS_DIR)/andong_uhc_$(corner).lib)

views-liberty: $(VIEW_LIBERTY)

# Chain description, with each register's clock traced in the final netlist
VIEW_CHAIN_FILES := $(VIEWS_DIR)/andong_uhc_chains.json $(VIEWS_DIR)/andong_uhc_chains.txt

$(VIEW_CHAIN_FILES) &: $(VIEW_CHAINS) $(VIEWS_DIR)/andong_uhc.v scripts/chain_view.py scripts/scan_capture.py \
    constraints/shift.sdc constraints/capture.sdc
	@$(PIN) python3 scripts/chain_view.py --chains $(VIEW_CHAINS) --netlist $(VIEWS_DIR)/andong_uhc.v \
	  --constraints constraints --json $(VIEWS_DIR)/andong_uhc_chains.json --text $(VIEWS_DIR)/andong_uhc_chains.txt

views-chains: $(VIEW_CHAIN_FILES)

# Bond pads, read from the final database
$(VIEWS_DIR)/andong_uhc_bondpads.txt: $(VIEW_DB) flow/view_bondpads.tcl
	@mkdir -p $(VIEW_WORK)
	@IN_DB=$(VIEW_DB) VIEW=$@ \
	  $(call layout,flow/view_bondpads.tcl,$(VIEW_WORK)/view_bondpads.log) || { tail $(VIEW_WORK)/view_bondpads.log; exit 1; }

views-bondpads: $(VIEWS_DIR)/andong_uhc_bondpads.txt

# TAP register map
$(VIEWS_DIR)/andong_uhc_tap.rst: doc/tap.rst
	@mkdir -p $(@D) && cp $< $@

views-tap: $(VIEWS_DIR)/andong_uhc_tap.rst

VIEW_FILES := $(VIEWS_DIR)/andong_uhc.gds $(VIEWS_DIR)/andong_uhc.lef $(VIEW_NETLISTS) $(VIEW_SDC) $(VIEW_SPEF) \
  $(VIEW_LIBERTY) $(VIEW_CHAIN_FILES) $(VIEWS_DIR)/andong_uhc_bondpads.txt $(VIEWS_DIR)/andong_uhc_tap.rst

views: $(VIEW_FILES) views-lvs-cells
	@ls -l $(VIEW_FILES)

# The chain view must refuse a description whose clocks the netlist does not bear out (chain 0
# with the registers on both sides of its first lockup latch swapped) and a missing one, the
# corner copy a SPEF in another capacitance unit, and the LVS cell check a netlist without one
# pad corner, one with a pad filler's vss open and a missing one
views-selftest: $(VIEWS_DIR)/andong_uhc.v $(VIEW_WORK)/extracted.spef $(VIEWS_DIR)/andong_uhc_lvs.v $(VIEWS_DIR)/andong_uhc.gds
	@mkdir -p $(VIEW_WORK)/selftest
	@python3 -c "import json, sys; d = json.load(open(sys.argv[1])); c = d['chains'][0]['cells']; \
	  i = d['chains'][0]['lockups'][0]['after']; c[i], c[i + 1] = c[i + 1], c[i]; \
	  json.dump(d, open(sys.argv[2], 'w'))" $(VIEW_CHAINS) $(VIEW_WORK)/selftest/swapped.json
	@for case in swapped missing; do \
	  if $(PIN) python3 scripts/chain_view.py --chains $(VIEW_WORK)/selftest/$$case.json \
	      --netlist $(VIEWS_DIR)/andong_uhc.v --constraints constraints --json $(VIEW_WORK)/selftest/$$case.view.json \
	      --text $(VIEW_WORK)/selftest/$$case.txt > $(VIEW_WORK)/selftest/$$case.log 2>&1; then \
	    echo "FAIL selftest chain view $$case: the view was written"; exit 1; fi; \
	  echo "pass selftest chain view $$case, which failed with:"; tail -1 $(VIEW_WORK)/selftest/$$case.log | sed 's/^/    /'; \
	done
	@sed 's/^\*C_UNIT 1 PF/*C_UNIT 1 FF/' $(VIEW_WORK)/extracted.spef > $(VIEW_WORK)/selftest/femtofarad.spef
	@if $(PIN) python3 scripts/spef_corner.py --scale 1.12 $(VIEW_WORK)/selftest/femtofarad.spef \
	    $(VIEW_WORK)/selftest/femtofarad_slow.spef > $(VIEW_WORK)/selftest/femtofarad.log 2>&1; then \
	  echo "FAIL selftest SPEF corner: a SPEF in fF was scaled"; exit 1; fi
	@echo "pass selftest SPEF corner, which failed with:"; tail -1 $(VIEW_WORK)/selftest/femtofarad.log | sed 's/^/    /'
	@rm $(VIEW_WORK)/selftest/femtofarad.spef
	@$(call lvs_cells,$(VIEWS_DIR)/andong_uhc_lvs.v,$(VIEW_WORK)/selftest/lvs_good.log) \
	  || { echo "FAIL selftest LVS cells good: the view failed"; tail -5 $(VIEW_WORK)/selftest/lvs_good.log; exit 1; }
	@echo "pass selftest LVS cells good, which passed with:"; tail -1 $(VIEW_WORK)/selftest/lvs_good.log | sed 's/^/    /'
	@python3 tests/cases/lvs_cases.py $(VIEWS_DIR)/andong_uhc_lvs.v $(VIEW_WORK)/selftest > /dev/null
	@for case in no_corner open_supply missing; do \
	  if $(call lvs_cells,$(VIEW_WORK)/selftest/lvs_$$case.v,$(VIEW_WORK)/selftest/lvs_$$case.log); then \
	    echo "FAIL selftest LVS cells $$case: the check passed"; exit 1; fi; \
	  echo "pass selftest LVS cells $$case, which failed with:"; tail -2 $(VIEW_WORK)/selftest/lvs_$$case.log | sed 's/^/    /'; \
	done
	@rm $(VIEW_WORK)/selftest/lvs_no_corner.v $(VIEW_WORK)/selftest/lvs_open_supply.v
