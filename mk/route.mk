# Flow from the placed design to the sealed and filled GDS, and the hand-off views
#
# The stages follow mk/flow.mk: one database per stage under $(ROUTE_DIR)/db, and a stage runs
# again only when the content of its inputs or settings changes.

ROUTE_DIR ?= $(BUILD)/route
ROUTE_DB := $(ROUTE_DIR)/db
ROUTE_SUMS := $(ROUTE_DIR)/sums
ROUTE_LOGS := $(ROUTE_DIR)/logs
ROUTE_REPORTS := $(ROUTE_DIR)/reports
VIEWS_DIR ?= $(BUILD)/views

# The placed design that the clock tree starts from
ROUTE_INPUT ?= $(BUILD)/flow/db/8_detail_place.odb

# Fast and typical views beside the slow ones of mk/flow.mk
STD_LIB_FAST := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
IO_LIB_FAST := $(KIT_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
SRAM_LIBS_FAST := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
STD_LIB_TYP := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IO_LIB_TYP := $(KIT_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SRAM_LIBS_TYP := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export STD_LIB_FAST IO_LIB_FAST SRAM_LIBS_FAST STD_LIB_TYP IO_LIB_TYP SRAM_LIBS_TYP

# Settings by stage
export CTS_BUFFER_DISTANCE ?= 0
export CTS_BUFFERS ?=
export SRAM_CLOCK_LEAD ?= 0.5
export SETUP_MARGIN ?= 0.2
export HOLD_MARGIN ?= 0.1
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ANTENNA_CELL ?= sg13g2_antennanp
export ALLOW_CONGESTION ?= 0
ROUTE_SETTINGS = $(SETTINGS) $(CTS_BUFFER_DISTANCE) $(CTS_BUFFERS) $(SRAM_CLOCK_LEAD) $(SETUP_MARGIN) \
  $(HOLD_MARGIN) $(FILL_CELLS) $(ANTENNA_CELL) $(STD_LIB_FAST) $(SRAM_LIBS_FAST)

ROUTE_SCRIPTS := flow/scenes.tcl flow/stage_report.tcl flow/save.tcl flow/supplies.tcl

.PHONY: cts global_route detail_route finish gds views route route-clean

# Sum of the named inputs: $(call route_sum,NAME,FILES)
define route_sum
@mkdir -p $(ROUTE_SUMS)
@{ sha256sum $(2); echo "$(ROUTE_SETTINGS)"; } | sha256sum > $(ROUTE_SUMS)/$(1).new
@if cmp -s $(ROUTE_SUMS)/$(1).new $(ROUTE_SUMS)/$(1); then rm $(ROUTE_SUMS)/$(1).new; \
  else mv $(ROUTE_SUMS)/$(1).new $(ROUTE_SUMS)/$(1); echo "$(1): inputs changed"; fi
endef

# Stages: $(call route_stage,NAME,SCRIPT,INPUT,OUTPUT,EXTRA INPUTS)
define route_stage
$(ROUTE_SUMS)/$(1): $(3) FORCE
	$$(call route_sum,$(1),$(3) $(2) $(ROUTE_SCRIPTS) $(CONSTRAINTS) $(5))

$(4): $(ROUTE_SUMS)/$(1)
	@mkdir -p $(ROUTE_DB) $(ROUTE_LOGS) $(ROUTE_REPORTS)
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	IN_DB=$(3) OUT_DB=$(4) REPORTS=$(ROUTE_REPORTS) \
	  $$(call layout,$(2),$(ROUTE_LOGS)/$(1).log) || { tail -20 $(ROUTE_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ROUTE_REPORTS)/stage_times.txt

$(1): $(4)
endef

$(eval $(call route_stage,cts,flow/cts.tcl,$(ROUTE_INPUT),$(ROUTE_DB)/9_cts.odb))
$(eval $(call route_stage,global_route,flow/global_route.tcl,$(ROUTE_DB)/9_cts.odb,$(ROUTE_DB)/10_global_route.odb))
$(eval $(call route_stage,detail_route,flow/detail_route.tcl,$(ROUTE_DB)/10_global_route.odb,$(ROUTE_DB)/11_detail_route.odb))
$(eval $(call route_stage,finish,flow/finish.tcl,$(ROUTE_DB)/11_detail_route.odb,$(ROUTE_DB)/12_final.odb))

route: $(ROUTE_DB)/12_final.odb

route-clean:
	rm -rf $(ROUTE_DIR) $(VIEWS_DIR)
