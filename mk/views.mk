# Hand-off views from the routed, sealed and filled layout of mk/route.mk

.PHONY: views

VIEW_CORNERS := slow typ fast
VIEW_FILES := $(VIEWS_DIR)/andong_uhc.gds $(VIEWS_DIR)/andong_uhc.lef $(VIEWS_DIR)/andong_uhc.v \
  $(VIEWS_DIR)/andong_uhc.spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/andong_uhc_$(corner).lib)

$(VIEWS_DIR)/andong_uhc.gds: $(FINAL_GDS)
	@mkdir -p $(@D) && cp $< $@

$(VIEWS_DIR)/andong_uhc.spef: $(ROUTE_DB)/12_final.odb
	@mkdir -p $(@D) && cp $(ROUTE_DB)/12_final.spef $@

VIEW_MODES := func shift capture mbist
VIEW_FILES += $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/andong_uhc_$(mode).sdc)

$(VIEWS_DIR)/andong_uhc.lef $(VIEWS_DIR)/andong_uhc.v $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/andong_uhc_$(mode).sdc) &: $(ROUTE_DB)/12_final.odb flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	@IN_DB=$(ROUTE_DB)/12_final.odb VIEWS=$(VIEWS_DIR) \
	  $(call layout,flow/views.tcl,$(ROUTE_LOGS)/views.log) || { tail $(ROUTE_LOGS)/views.log; exit 1; }

$(VIEWS_DIR)/andong_uhc_%.lib: $(ROUTE_DB)/12_final.odb flow/view_liberty.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	@IN_DB=$(ROUTE_DB)/12_final.odb VIEW_CORNER=$* VIEW=$@ \
	  $(call layout,flow/view_liberty.tcl,$(ROUTE_LOGS)/view_$*.log) || { tail $(ROUTE_LOGS)/view_$*.log; exit 1; }

views: $(VIEW_FILES)
	@ls -l $(VIEWS_DIR)
