# Kit-update ECO on the routed layouts of both levels

KIT ?= build/kit
LANE_ECO := build/lane_eco
TOP_ECO := build/top_eco

.PHONY: eco eco-lane eco-lane-views eco-top eco-top-views eco-lane-signoff eco-top-signoff eco-signoff

eco_kit := $(KIT)/banned_cells.txt $(KIT)/rcx_patterns_eco.rules $(KIT)/setRC_eco.tcl $(KIT)/wire_rc.csv
eco_inputs_bgcal_lane := $(level_inputs_bgcal_lane)
eco_inputs_bgcal := $(filter-out $(LANE_VIEWS)/%,$(level_inputs_bgcal)) \
	$(LANE_ECO)/views/bgcal_lane.lef $(LANE_ECO)/views/bgcal_lane_ss.lib $(LANE_ECO)/views/bgcal_lane_ff.lib

# ECO stage: folder, level, stage, previous output, start database
define eco_stage
$(1)/$(3).sum: $(4) flow/eco/$(3).tcl flow/eco/kit_update.tcl $(eco_kit) $(flow_common) $(eco_inputs_$(2)) FORCE
	$$(content_sum)

$(1)/$(3).odb: $(1)/$(3).sum
	@mkdir -p $(1)/logs
	@echo "$(2): eco $(3)"
	@LEVEL=$(2) BUILD_DIR=$(1) ECO_START=$(5) KIT_DIR=$(KIT) LANE_BUILD_DIR=$(LANE_ECO) \
		LANE_VIEW_DIR=$(LANE_ECO)/views THREADS=$(THREADS) LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) \
		$$(pnr_run) flow/eco/$(3).tcl > $(1)/logs/$(3).log 2>&1 || { tail -20 $(1)/logs/$(3).log; exit 1; }
endef

# Block views, one corner a session: folder, level
define eco_views
$(1)/views.sum: $(1)/final.odb flow/eco/views.tcl flow/eco/kit_update.tcl scripts/open_abstract_layers.py $(eco_kit) \
		$(flow_common) $(eco_inputs_$(2)) FORCE
	$$(content_sum)

$(1)/views/$(2)_ss.lib: $(1)/views.sum
	@mkdir -p $(1)/logs
	@for corner in SS TT FF; do \
		echo "$(2): eco views $$$$corner"; \
		CORNER=$$$$corner LEVEL=$(2) BUILD_DIR=$(1) KIT_DIR=$(KIT) LANE_BUILD_DIR=$(LANE_ECO) \
			LANE_VIEW_DIR=$(LANE_ECO)/views THREADS=$(THREADS) $$(pnr_run) flow/eco/views.tcl \
			> $(1)/logs/views_$$$$corner.log 2>&1 || { tail -20 $(1)/logs/views_$$$$corner.log; exit 1; }; \
	done

$(1)/views/$(2).lef $(1)/views/$(2)_tt.lib $(1)/views/$(2)_ff.lib: $(1)/views/$(2)_ss.lib
endef

# Lane: swap, repair, fill, final layout and views, from the routed lane
$(eval $(call eco_stage,$(LANE_ECO),bgcal_lane,swap,$(LANE)/17_final.odb,../lane/17_final))
$(eval $(call eco_stage,$(LANE_ECO),bgcal_lane,repair,$(LANE_ECO)/swap.odb))
$(eval $(call eco_stage,$(LANE_ECO),bgcal_lane,fill,$(LANE_ECO)/repair.odb))
$(eval $(call eco_stage,$(LANE_ECO),bgcal_lane,final,$(LANE_ECO)/fill.odb flow/stream_gds.py))
$(eval $(call eco_views,$(LANE_ECO),bgcal_lane))
$(LANE_ECO)/final.def $(LANE_ECO)/final.v $(LANE_ECO)/final.gds: $(LANE_ECO)/final.odb

# Top: the same, from the routed top, with the lane's ECO views and layout
$(eval $(call eco_stage,$(TOP_ECO),bgcal,swap,$(TOP)/17_final.odb,../top/17_final))
$(eval $(call eco_stage,$(TOP_ECO),bgcal,repair,$(TOP_ECO)/swap.odb))
$(eval $(call eco_stage,$(TOP_ECO),bgcal,fill,$(TOP_ECO)/repair.odb))
$(eval $(call eco_stage,$(TOP_ECO),bgcal,final,$(TOP_ECO)/fill.odb flow/stream_gds.py $(LANE_ECO)/final.gds))
$(eval $(call eco_views,$(TOP_ECO),bgcal))
$(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.gds: $(TOP_ECO)/final.odb

eco-lane: $(LANE_ECO)/final.odb
eco-lane-views: $(LANE_ECO)/views/bgcal_lane_ss.lib
eco-top: $(TOP_ECO)/final.odb
eco-top-views: $(TOP_ECO)/views/bgcal_ss.lib
eco: eco-lane eco-lane-views eco-top eco-top-views

# Sign-off of the ECO'd levels, each in its own folder
eco-lane-signoff: $(LANE_ECO)/final.def $(LANE_ECO)/final.gds $(LANE)/17_final.def $(LANE)/1_synth.v
	signoff run signoff/bgcal_lane_eco.toml --out build/signoff/bgcal_lane_eco

eco-top-signoff: $(TOP_ECO)/final.def $(TOP_ECO)/final.gds $(TOP)/17_final.def $(TOP)/1_synth.v \
		$(LANE_ECO)/views/bgcal_lane_ss.lib $(LANE_ECO)/final.gds
	signoff run signoff/bgcal_eco.toml --out build/signoff/bgcal_eco

eco-signoff:
	$(MAKE) eco
	$(MAKE) eco-lane-signoff
	$(MAKE) eco-top-signoff
