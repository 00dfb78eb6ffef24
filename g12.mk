# Release 2.0: the 1.2 GHz grade, built anew from release 1.1's sources at
# both levels on the kit update's usable set and extraction rules

G12 ?= build/g12
G12_SRC := $(G12)/src
G12_PATCHES := $(R11_PATCHES) $(sort $(wildcard g12/*.patch))
G12_LANE := $(G12)/lane
G12_TOP := $(G12)/top

# Synthesis settings of the grade: the price on leaky cells is lowered, so
# that SLVT goes where the grade's period needs it (at most 32% of cells)
G12_LEAK_PRICE ?= 0.2
G12_EFFORT ?= high

.PHONY: g12-sources g12-lane-synth g12-lane-place g12-lane-timing g12-lane-views g12-lane-final \
	g12-lane-routed-views g12-lane g12-top-synth g12-top-place g12-top-timing g12-top-final g12-top g12 \
	g12-lane-early g12-top-early g12-early \
	g12-lane-signoff g12-top-signoff g12-signoff g12-top-views g12-top-bumps

# Sources: release 1.1's patched copy, with the grade's own patches on top
$(G12)/src.sum: scripts/release_copy.py $(G12_PATCHES) $(r11_frozen) FORCE
	$(content_sum)

$(G12_SRC)/designs/bgcal.json: $(G12)/src.sum
	@echo "grade g12: patched sources"
	@$(PYTHON) scripts/release_copy.py $(G12_SRC) $(G12_PATCHES)
	@echo "grade g12: case files from the patched model"
	@cd $(G12_SRC) && $(PYTHON) tests/cases/gen_cases.py

g12-sources: $(G12_SRC)/designs/bgcal.json

# Inputs that every layout stage of a grade level reads
g12_kit := $(KIT)/banned_cells.txt $(KIT)/rcx_patterns_eco.rules $(KIT)/setRC_eco.tcl
level_inputs_bgcal_lane_g12 := flow/settings/bgcal_lane.tcl flow/settings/bgcal_lane_g12.tcl \
	flow/settings/kit_update.tcl flow/floorplan/bgcal_lane.tcl flow/floorplan/bgcal_lane_g12.tcl \
	flow/pdn/bgcal_lane.tcl flow/pdn/bgcal_lane_g12.tcl $(wildcard constraints/bgcal_lane_g12/*.sdc) $(g12_kit)
level_inputs_bgcal_g12 := flow/settings/bgcal.tcl flow/settings/bgcal_g12.tcl flow/settings/kit_update.tcl \
	flow/floorplan/bgcal.tcl flow/floorplan/bgcal_g12.tcl flow/pdn/bgcal.tcl flow/pdn/bgcal_g12.tcl \
	$(wildcard constraints/bgcal_g12/*.sdc) $(g12_kit)

# Layout stage of the grade: folder, level, stage, previous output, own
# output, lane folder, lane views, and the grade's own script where the
# released stage's is not enough
define g12_stage
$(1)/$(3).sum: $(4) $(or $(8),flow/$(3).tcl) $(if $(8),flow/$(3).tcl) $(flow_common) $(level_inputs_$(2)) \
		$(if $(7),$(7)/bgcal_lane.lef $(7)/bgcal_lane_ss.lib) FORCE
	$$(content_sum)

$(or $(5),$(1)/$(3).odb): $(1)/$(3).sum
	@mkdir -p $(1)/logs
	@echo "$(2): $(3)"
	@LEVEL=$(2) BUILD_DIR=$(1) LANE_BUILD_DIR=$(6) LANE_VIEW_DIR=$(7) KIT_DIR=$(KIT) THREADS=$(THREADS) \
		LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) $$(pnr_run) $(or $(8),flow/$(3).tcl) > $(1)/logs/$(3).log 2>&1 \
		|| { tail -20 $(1)/logs/$(3).log; exit 1; }
endef

# Block views of the grade, one corner a session: folder, level, stage,
# input database, view folder, design, lane folder, lane views
define g12_views
$(1)/$(3).sum: $(4) flow/$(3).tcl scripts/open_abstract_layers.py $(flow_common) $(level_inputs_$(2)) FORCE
	$$(content_sum)

$(1)/$(5)/$(6)_ss.lib: $(1)/$(3).sum
	@mkdir -p $(1)/logs
	@for corner in SS TT FF; do \
		echo "$(2): $(3) $$$$corner"; \
		CORNER=$$$$corner LEVEL=$(2) BUILD_DIR=$(1) LANE_BUILD_DIR=$(7) LANE_VIEW_DIR=$(8) KIT_DIR=$(KIT) \
			THREADS=$(THREADS) $$(pnr_run) flow/$(3).tcl \
			> $(1)/logs/$(3)_$$$$corner.log 2>&1 || { tail -20 $(1)/logs/$(3)_$$$$corner.log; exit 1; }; \
	done

$(1)/$(5)/$(6).lef $(1)/$(5)/$(6)_tt.lib $(1)/$(5)/$(6)_ff.lib: $(1)/$(5)/$(6)_ss.lib
endef

# Synthesis of the grade with the kit update's usable set: level, folder,
# top, file list, constraints, other settings, other inputs
define g12_synth
$(2)/1_synth.sum: $(G12)/src.sum tools/synth.tcl flow/settings/kit.tcl $(5) constraints/derate.sdc \
		$(KIT)/banned_cells.txt tools/tools.mk /opt/signoff/sdc.tcl $(7) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(tool_versions)"; echo "$(G12_EFFORT) $(G12_LEAK_PRICE)"; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@F): inputs changed"; fi

$(2)/1_synth.v: $(2)/1_synth.sum $(G12_SRC)/designs/bgcal.json
	@mkdir -p $(2)/logs
	@echo "$(1): grade g12 synthesis"
	@SYNTH_TOP=$(3) SYNTH_FILELIST=$(4) SYNTH_SDC="$(5)" SYNTH_BANNED_CELLS=$(KIT)/banned_cells.txt \
		$(6) SYNTH_OUT_DIR=$(2) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(G12_EFFORT) \
		SYNTH_LEAK_PRICE=$(G12_LEAK_PRICE) $(SYNTH_TOOL) tools/synth.tcl > $(2)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(2)/logs/1_synth.log; exit 1; }
endef

# Signal pins of release 1.1's layouts, which the grade keeps
$(G12)/%/released_pins.tcl: $(R11)/%/final.def flow/g12/released_pins.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/g12/released_pins.py $< $@

# Lane
G12_LANE_SDC := constraints/bgcal_lane_g12/func.sdc constraints/bgcal_lane_g12/flow_case.sdc
$(eval $(call g12_synth,bgcal_lane,$(G12_LANE),bgcal_lane,$(G12_SRC)/rtl/bgcal_lane.f,$(G12_LANE_SDC),,))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,2_floorplan,$(G12_LANE)/1_synth.v $(G12_LANE)/released_pins.tcl))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,3_taps,$(G12_LANE)/2_floorplan.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,4_pdn,$(G12_LANE)/3_taps.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,5_scan_swap,$(G12_LANE)/4_pdn.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,6_global_place,$(G12_LANE)/5_scan_swap.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,7_scan_stitch,$(G12_LANE)/6_global_place.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,8_detail_place,$(G12_LANE)/7_scan_stitch.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,9_timing,$(G12_LANE)/8_detail_place.odb,$(G12_LANE)/reports/9_timing.txt))
$(eval $(call g12_views,$(G12_LANE),bgcal_lane_g12,10_views,$(G12_LANE)/8_detail_place.odb,views,bgcal_lane))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,11_cts,$(G12_LANE)/8_detail_place.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,12_global_route,$(G12_LANE)/11_cts.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,13_antenna,$(G12_LANE)/12_global_route.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,14_detail_route,$(G12_LANE)/13_antenna.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,15_eco,$(G12_LANE)/14_detail_route.odb,,,,flow/g12/15_eco.tcl))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,16_fill,$(G12_LANE)/15_eco.odb))
$(eval $(call g12_stage,$(G12_LANE),bgcal_lane_g12,17_final,$(G12_LANE)/16_fill.odb flow/stream_gds.py))
$(eval $(call g12_views,$(G12_LANE),bgcal_lane_g12,18_views,$(G12_LANE)/17_final.odb,routed_views,bgcal_lane))
$(G12_LANE)/8_detail_place.def: $(G12_LANE)/8_detail_place.odb
$(G12_LANE)/17_final.def $(G12_LANE)/17_final.v $(G12_LANE)/17_final.gds: $(G12_LANE)/17_final.odb

g12-lane-synth: $(G12_LANE)/1_synth.v
g12-lane-place: $(G12_LANE)/8_detail_place.odb
g12-lane-timing: $(G12_LANE)/reports/9_timing.txt
g12-lane-views: $(G12_LANE)/views/bgcal_lane_ss.lib
g12-lane-final: $(G12_LANE)/17_final.odb
g12-lane-routed-views: $(G12_LANE)/routed_views/bgcal_lane_ss.lib
g12-lane: g12-lane-timing g12-lane-views g12-lane-final g12-lane-routed-views

# Top, with the grade's lanes: their placed views while the top is judged at
# placement (G12_LANE_VIEWS=$(G12_LANE)/views), their routed views otherwise
G12_LANE_VIEWS ?= $(G12_LANE)/routed_views
G12_TOP_SDC := constraints/bgcal_g12/func.sdc constraints/bgcal_g12/flow_case.sdc
$(eval $(call g12_synth,bgcal,$(G12_TOP),bgcal,$(G12_SRC)/rtl/bgcal.f,$(G12_TOP_SDC),\
	SYNTH_BLACKBOXES=bgcal_lane SYNTH_KEEP_MODULES=bgcal_reset SYNTH_BLOCK_LIBS=$(G12_LANE_VIEWS)/bgcal_lane_ss.lib,\
	$(G12_LANE_VIEWS)/bgcal_lane_ss.lib))
g12_top_stage = $(call g12_stage,$(G12_TOP),bgcal_g12,$(1),$(2),$(3),$(G12_LANE),$(G12_LANE_VIEWS),$(4))
$(eval $(call g12_top_stage,2_floorplan,$(G12_TOP)/1_synth.v $(G12_TOP)/released_pins.tcl))
$(eval $(call g12_top_stage,3_taps,$(G12_TOP)/2_floorplan.odb))
$(eval $(call g12_top_stage,4_pdn,$(G12_TOP)/3_taps.odb))
$(eval $(call g12_top_stage,5_scan_swap,$(G12_TOP)/4_pdn.odb))
$(eval $(call g12_top_stage,6_global_place,$(G12_TOP)/5_scan_swap.odb))
$(eval $(call g12_top_stage,7_scan_stitch,$(G12_TOP)/6_global_place.odb))
$(eval $(call g12_top_stage,8_detail_place,$(G12_TOP)/7_scan_stitch.odb))
$(eval $(call g12_top_stage,9_timing,$(G12_TOP)/8_detail_place.odb,$(G12_TOP)/reports/9_timing.txt))
$(eval $(call g12_top_stage,11_cts,$(G12_TOP)/8_detail_place.odb))
$(eval $(call g12_top_stage,12_global_route,$(G12_TOP)/11_cts.odb))
$(eval $(call g12_top_stage,13_antenna,$(G12_TOP)/12_global_route.odb))
$(eval $(call g12_top_stage,14_detail_route,$(G12_TOP)/13_antenna.odb))
$(eval $(call g12_top_stage,15_eco,$(G12_TOP)/14_detail_route.odb,,flow/g12/15_eco.tcl))
$(eval $(call g12_top_stage,16_fill,$(G12_TOP)/15_eco.odb))
$(eval $(call g12_top_stage,17_final,$(G12_TOP)/16_fill.odb $(G12_LANE)/17_final.gds flow/stream_gds.py))
$(eval $(call g12_views,$(G12_TOP),bgcal_g12,18_views,$(G12_TOP)/17_final.odb,routed_views,bgcal,$(G12_LANE),$(G12_LANE_VIEWS)))
$(G12_TOP)/8_detail_place.def: $(G12_TOP)/8_detail_place.odb
$(G12_TOP)/17_final.def $(G12_TOP)/17_final.v $(G12_TOP)/17_final.gds: $(G12_TOP)/17_final.odb

g12-top-synth: $(G12_TOP)/1_synth.v
g12-top-place: $(G12_TOP)/8_detail_place.odb
g12-top-timing: $(G12_TOP)/reports/9_timing.txt
g12-top-final: $(G12_TOP)/17_final.odb
g12-top-views: $(G12_TOP)/routed_views/bgcal_ss.lib
g12-top: g12-top-timing g12-top-final g12-top-views
g12: g12-lane g12-top

# Bump feed points of the grade's top grid for sign-off, from the straps of
# the placed top; the file is committed and written again when the grid moves
g12-top-bumps: $(G12_TOP)/8_detail_place.def flow/bump_sources.py flow/settings/bgcal_g12.tcl
	$(PYTHON) flow/bump_sources.py $< signoff/bgcal_g12_bumps.toml --level bgcal_g12

# Sign-off of constraints and taps on the grade's placed layouts
g12-lane-early: $(G12_LANE)/8_detail_place.def
	signoff run signoff/bgcal_lane_g12.toml --early $< --out build/signoff/bgcal_lane_g12.early

g12-top-early: $(G12_TOP)/8_detail_place.def
	signoff run signoff/bgcal_g12.toml --early $< -D lane_views=$(G12_LANE_VIEWS) --out build/signoff/bgcal_g12.early

g12-early: g12-lane-early g12-top-early

# Whole sign-off of each level of the grade, each in its own folder
g12-lane-signoff: $(G12_LANE)/17_final.def $(G12_LANE)/17_final.gds $(G12_LANE)/1_synth.v $(R11_LANE)/final.def \
		$(G12_SRC)/designs/bgcal.json
	signoff run signoff/bgcal_lane_g12.toml --out build/signoff/bgcal_lane_g12

g12-top-signoff: $(G12_TOP)/17_final.def $(G12_TOP)/17_final.gds $(G12_TOP)/1_synth.v $(R11_TOP)/final.def \
		$(G12_LANE_VIEWS)/bgcal_lane_ss.lib $(G12_LANE)/17_final.gds $(G12_SRC)/designs/bgcal.json
	signoff run signoff/bgcal_g12.toml --out build/signoff/bgcal_g12

# Release 2.0 from a clean checkout: release 1.1, whose pins and outlines the
# grade keeps, both levels of the grade to GDS and views, their sign-off, and
# the project's own checks on the grade's layouts
g12-signoff:
	$(MAKE) release-1.1
	$(MAKE) g12-lane
	$(MAKE) g12-lane-signoff
	$(MAKE) g12-top
	$(MAKE) g12-top-signoff
	$(MAKE) checks CHECK_STAGE=g12
