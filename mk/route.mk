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
export CTS_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_MAX_SKEW ?= 0.3
export SRAM_CLOCK_LEAD ?= 0.5
export SRAM_CLOCK_REACH ?= 400
export SETUP_MARGIN ?= 0.2
export HOLD_MARGIN ?= 0.15
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ANTENNA_CELL ?= sg13g2_antennanp
# Global routing counts overflow against the capacity that the layer adjustments leave, and
# detailed routing has closed over such overflow here; the final stage fails instead on any
# marker of the router's check
export ALLOW_CONGESTION ?= 1
# Post-route repair: at most this many rounds of repair and incremental route, while violations
# are left on the extracted wires
export ECO_ROUNDS ?= 2
# Hold margin of post-route repair, under the clock-tree stage's HOLD_MARGIN: the flow's extracted
# hold slack lies within 0.02 ns of sign-off's, and the new cell's short nets move a repaired end
# by a few ps at most
export ECO_HOLD_MARGIN ?= 0.03
export ECO_HOLD_FLOOR ?= 0.02
ROUTE_SETTINGS = $(SETTINGS) $(CTS_BUFFER_DISTANCE) $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_REACH) $(SETUP_MARGIN) \
  $(HOLD_MARGIN) $(FILL_CELLS) $(ANTENNA_CELL) $(STD_LIB_FAST) $(SRAM_LIBS_FAST) $(STD_LIB_TYP) $(SRAM_LIBS_TYP) \
  $(ECO_ROUNDS) $(ECO_HOLD_MARGIN) $(ECO_HOLD_FLOOR)

ROUTE_SCRIPTS := flow/rc.tcl scripts/spef_corner.py flow/scenes.tcl flow/stage_report.tcl flow/save.tcl flow/supplies.tcl

.PHONY: cts global_route detail_route eco_patch eco finish gds gds-density final route route-picture route-clean

# Sum of the named inputs: $(call route_sum,NAME,FILES)
define route_sum
@mkdir -p $(ROUTE_SUMS)
@{ sha256sum $(2) | cut -d" " -f1; echo "$(ROUTE_SETTINGS)"; } | sha256sum > $(ROUTE_SUMS)/$(1).new
@if cmp -s $(ROUTE_SUMS)/$(1).new $(ROUTE_SUMS)/$(1); then rm $(ROUTE_SUMS)/$(1).new; \
  else mv $(ROUTE_SUMS)/$(1).new $(ROUTE_SUMS)/$(1); echo "$(1): inputs changed"; fi
endef

# Stages: $(call route_stage,NAME,SCRIPT,INPUT,OUTPUT,EXTRA INPUTS)
# A stage that fails forgets its sum, so that it runs again even where it wrote its database.
define route_stage
$(ROUTE_SUMS)/$(1): $(3) FORCE
	$$(call route_sum,$(1),$(3) $(2) $(ROUTE_SCRIPTS) $(CONSTRAINTS) $(5))

$(4): $(ROUTE_SUMS)/$(1)
	@mkdir -p $(ROUTE_DB) $(ROUTE_LOGS) $(ROUTE_REPORTS)
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	IN_DB=$(3) OUT_DB=$(4) REPORTS=$(ROUTE_REPORTS) \
	  $$(call layout,$(2),$(ROUTE_LOGS)/$(1).log) || { rm -f $(ROUTE_SUMS)/$(1); tail -20 $(ROUTE_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ROUTE_REPORTS)/stage_times.txt

$(1): $(4)
endef

# The layout is built from the placed design (LAYOUT=flow). Release 1.2's layout was an engineering
# change on release 1.1's signed-off routed layout, which releases/1.1 holds (LAYOUT=eco): the patch
# stage carries the new synthesis's changed cones into it. Release 1.1's layout is also the start
# of sign-off's frozen check, which holds the outline, pads and pins.
LAYOUT ?= flow
RELEASE_START := releases/1.1
START_DEF := $(ROUTE_DIR)/start/andong_uhc.def
START_CHAINS := $(ROUTE_DIR)/start/chains.json
export ECO_NETLIST ?= $(DB)/1_synth.v
# New cells and nets are named with this prefix; scan and test mode are held off at their pads
# while the patch compares functions, as in the equivalence proof
export ECO_PREFIX ?= eco12
export ECO_HOLD ?= u_pad_scan_en/p2c=0 u_pad_test_mode/p2c=0
ROUTE_SETTINGS += $(LAYOUT) $(ECO_PREFIX) $(ECO_HOLD)

# The release's files, unpacked and checked against their sums
$(START_DEF) $(START_CHAINS) &: $(RELEASE_START)/SHA256SUMS $(RELEASE_START)/andong_uhc.def.xz $(RELEASE_START)/chains.json.xz
	@mkdir -p $(@D)
	@cd $(RELEASE_START) && sha256sum --quiet -c <(grep '\.xz$$' SHA256SUMS)
	@xz -dc $(RELEASE_START)/andong_uhc.def.xz > $(START_DEF).part
	@xz -dc $(RELEASE_START)/chains.json.xz > $(START_CHAINS).part
	@mv $(START_DEF).part $(START_DEF) && mv $(START_CHAINS).part $(START_CHAINS)
	@cd $(@D) && sha256sum --quiet -c <(grep -v '\.xz$$' $(ROOT)/$(RELEASE_START)/SHA256SUMS) \
	  || { rm -f $(START_DEF) $(START_CHAINS); echo "FAIL: release files differ from their sums"; exit 1; }

ifeq ($(LAYOUT),eco)
export ECO_KEEP_START := 1
$(ROUTE_SUMS)/eco_patch: $(ECO_NETLIST)
$(eval $(call route_stage,eco_patch,flow/eco_patch.tcl,$(START_DEF),$(ROUTE_DB)/11_patch.odb,scripts/eco_cones.py $(ECO_NETLIST)))
ROUTED_DB_INPUT := $(ROUTE_DB)/11_patch.odb
LAYOUT_CHAINS := $(START_CHAINS)

# The sign-off configuration's [frozen] section, with the cells that the applied patch removes;
# generated into the committed signoff/frozen.toml, which sign-off compares with the layout
.PHONY: frozen-config
frozen-config: $(ROUTE_DB)/11_patch.odb
	@python3 scripts/frozen_config.py '$$build/route/start/andong_uhc.def' $(ROUTE_DB)/11_patch.tcl signoff/frozen.toml

# Where the change lies: the patch's cells, the repair's and the removed ones over the start
.PHONY: eco-picture
eco-picture: $(ROUTE_REPORTS)/eco_cells.png
$(ROUTE_REPORTS)/eco_cells.png: $(ROUTE_DB)/12_final.odb scripts/eco_picture.py
	@python3 scripts/eco_picture.py $(START_DEF) $(ROUTE_DB)/12_final.def $(ECO_PREFIX) $@ 1.0 $(STD_LEF) $(SRAM_LEFS) $(IO_LEF)
else
$(eval $(call route_stage,cts,flow/cts.tcl,$(ROUTE_INPUT),$(ROUTE_DB)/9_cts.odb))
$(eval $(call route_stage,global_route,flow/global_route.tcl,$(ROUTE_DB)/9_cts.odb,$(ROUTE_DB)/10_global_route.odb))
$(eval $(call route_stage,detail_route,flow/detail_route.tcl,$(ROUTE_DB)/10_global_route.odb,$(ROUTE_DB)/11_detail_route.odb))
ROUTED_DB_INPUT := $(ROUTE_DB)/11_detail_route.odb
LAYOUT_CHAINS := $(DB)/chains.json
export ECO_KEEP_START := 0
endif
ROUTE_SETTINGS += $(ECO_KEEP_START)
$(eval $(call route_stage,eco,flow/eco.tcl,$(ROUTED_DB_INPUT),$(ROUTE_DB)/11_eco.odb))
$(eval $(call route_stage,finish,flow/finish.tcl,$(ROUTE_DB)/11_eco.odb,$(ROUTE_DB)/12_final.odb))

route: $(ROUTE_DB)/12_final.odb

# The start of sign-off's frozen check
.PHONY: frozen-start
frozen-start: $(START_DEF)

# GDS: the routed DEF with the cells' layouts, the kit's seal ring, then fill of our own on Activ,
# GatPoly and Metal1 to Metal5 and the kit's TopMetal fill, all in the design's top cell
GDS_DIR := $(ROUTE_DIR)/gds
FINAL_GDS := $(GDS_DIR)/andong_uhc.gds
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KLAYOUT_KIT)/tech/scripts
CELL_GDS := $(KIT_DIR)/gds/sg13g2_stdcell.gds $(KIT_DIR)/gds/sg13g2_io.gds $(KIT_DIR)/gds/bondpad_70x70.gds \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) $(PIN) klayout -n sg13g2 -zz

$(ROUTE_SUMS)/gds: $(ROUTE_DB)/12_final.odb FORCE
	$(call route_sum,gds,$(ROUTE_DB)/12_final.def flow/gds_merge.py flow/fill_activ.py flow/fill_metal.py)

$(FINAL_GDS): $(ROUTE_SUMS)/gds
	@mkdir -p $(GDS_DIR)
	@echo "== gds"
	@start=$$(date +%s); \
	$(PIN) klayout -b -r flow/gds_merge.py -rd lyt=$(KIT_DIR)/sg13g2.lyt -rd layer_map=$(KIT_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(STD_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" -rd def_file=$(ROUTE_DB)/12_final.def \
	  -rd gds_files="$(CELL_GDS)" -rd top=andong_uhc -rd output=$(GDS_DIR)/1_merged.gds \
	  > $(ROUTE_LOGS)/gds_merge.log 2>&1 || { tail $(ROUTE_LOGS)/gds_merge.log; exit 1; }; \
	read units width height < <(awk '/^UNITS DISTANCE MICRONS/ {u = $$4} /^DIEAREA/ {print u, $$7, $$8}' $(ROUTE_DB)/12_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$((width / units)) -rd height=$$((height / units)) \
	  -rd input=$(GDS_DIR)/1_merged.gds -rd output=$(GDS_DIR)/2_sealed.gds \
	  > $(ROUTE_LOGS)/gds_seal.log 2>&1 || { tail $(ROUTE_LOGS)/gds_seal.log; exit 1; }; \
	$(PIN) klayout -b -r flow/fill_activ.py -rd input=$(GDS_DIR)/2_sealed.gds -rd output=$(GDS_DIR)/3_activ.gds \
	  > $(ROUTE_LOGS)/gds_fill_activ.log 2>&1 || { tail $(ROUTE_LOGS)/gds_fill_activ.log; exit 1; }; \
	$(PIN) klayout -b -r flow/fill_metal.py -rd input=$(GDS_DIR)/3_activ.gds -rd output=$(GDS_DIR)/4_metal.gds \
	  > $(ROUTE_LOGS)/gds_fill_metal.log 2>&1 || { tail $(ROUTE_LOGS)/gds_fill_metal.log; exit 1; }; \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ -rd no_metal $(GDS_DIR)/4_metal.gds \
	  > $(ROUTE_LOGS)/gds_fill_top.log 2>&1 || { tail $(ROUTE_LOGS)/gds_fill_top.log; exit 1; }; \
	test -s $@ || { echo "FAIL: no GDS written"; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(ROUTE_REPORTS)/stage_times.txt

gds: $(FINAL_GDS)

# The routed DEF and the GDS where the sign-off configuration reads them
SIGNOFF_FILES := $(BUILD)/flow/final
final: $(FINAL_GDS)
	@mkdir -p $(SIGNOFF_FILES)
	@cp $(ROUTE_DB)/12_final.def $(SIGNOFF_FILES)/andong_uhc.def
	@cp $(FINAL_GDS) $(SIGNOFF_FILES)/andong_uhc.gds
	@echo "routed DEF and GDS in $(SIGNOFF_FILES)"

# Equivalence of the routed netlist with the RTL, by the same proof as make equiv
.PHONY: equiv-final
equiv-final: $(ROUTE_DB)/12_final.odb
	@echo "== equivalence of the routed netlist"
	@$(call check_equivalence,$(ROUTE_DIR)/equiv,$(ROUTE_DB)/12_final.v)

# Density of the final GDS by the kit's own rules
gds-density: $(FINAL_GDS)
	@rm -rf $(GDS_DIR)/density
	@$(PIN) python3 $(KLAYOUT_KIT)/tech/drc/run_drc.py --path=$(FINAL_GDS) --topcell=andong_uhc --density_only \
	  --density_thr=$(THREADS) --run_dir=$(GDS_DIR)/density > $(ROUTE_LOGS)/gds_density.log 2>&1 || { tail $(ROUTE_LOGS)/gds_density.log; exit 1; }
	@python3 -c "import sys, xml.etree.ElementTree as tree; \
	  items = tree.parse(sys.argv[1]).getroot().find('items'); \
	  rules = sorted({item.findtext('category').strip(\"'\") for item in items}); \
	  print('density violations:', ', '.join(rules) or 'none'); sys.exit(1 if rules else 0)" $(GDS_DIR)/density/*.lyrdb

# Layout picture of the routed design, drawn from its DEF
$(ROUTE_REPORTS)/layout.png: $(ROUTE_DB)/12_final.odb flow/picture.tcl
	@IN_DEF=$(ROUTE_DB)/12_final.def PICTURE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_init -no_splash -exit flow/picture.tcl > $(ROUTE_LOGS)/picture.log 2>&1 || { tail $(ROUTE_LOGS)/picture.log; exit 1; }

route-picture: $(ROUTE_REPORTS)/layout.png

route-clean:
	rm -rf $(ROUTE_DIR) $(VIEWS_DIR)
