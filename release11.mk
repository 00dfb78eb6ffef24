# Release 1.1: clip handling, taken by functional ECO on the released layouts

R11 := build/release_1_1
R11_SRC := $(R11)/src
R11_PATCHES := $(sort $(wildcard eco/release_1_1/*.patch))

# Sources of release 1.0 that the copy takes
r11_frozen := $(sort $(shell git ls-files rtl model tb tests sim designs 2>/dev/null))

.PHONY: release-1.1-sources

# Patched copy of release 1.0's sources, with its design files and file lists
# pointing at the copy
$(R11)/src.sum: scripts/release_copy.py $(R11_PATCHES) $(r11_frozen) FORCE
	$(content_sum)

# The testbench's case files come from the patched model, so they are made
# again in the copy rather than kept as patches.
$(R11_SRC)/designs/bgcal.json: $(R11)/src.sum
	@echo "release 1.1: patched sources"
	@$(PYTHON) scripts/release_copy.py $(R11_SRC) $(R11_PATCHES)
	@echo "release 1.1: case files from the patched model"
	@cd $(R11_SRC) && $(PYTHON) tests/cases/gen_cases.py

release-1.1-sources: $(R11_SRC)/designs/bgcal.json

R11_LANE := $(R11)/lane
R11_TOP := $(R11)/top
R11_PREFIX := eco11_
R11_CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)
R11_SCAN_MAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

.PHONY: release-1.1 release-1.1-lane release-1.1-top release-1.1-equiv release-1.1-lane-equiv \
	release-1.1-top-equiv release-1.1-signoff release-1.1-lane-signoff release-1.1-top-signoff

# Synthesis of the patched RTL with the kit update's usable set: level,
# folder, top, file list, constraints, other settings, other inputs
define r11_synth
$(2)/synth.sum: $(R11)/src.sum tools/synth.tcl flow/settings/kit.tcl $(5) constraints/derate.sdc \
		$(KIT)/banned_cells.txt tools/tools.mk /opt/signoff/sdc.tcl $(7) FORCE
	$$(content_sum)

$(2)/synth/1_synth.v: $(2)/synth.sum $(R11_SRC)/designs/bgcal.json
	@mkdir -p $(2)/logs
	@echo "$(1): release 1.1 synthesis"
	@SYNTH_TOP=$(3) SYNTH_FILELIST=$(4) SYNTH_SDC="$(5)" SYNTH_BANNED_CELLS=$(KIT)/banned_cells.txt \
		$(6) SYNTH_OUT_DIR=$(2)/synth SYNTH_THREADS=$(THREADS) $$(synth_run) > $(2)/logs/synth.log 2>&1 \
		|| { tail -20 $(2)/logs/synth.log; exit 1; }
endef

# Patch of the released layout: level, folder, released database, released
# netlist, patched netlist, clocks, block views, LEF views, lane folder
define r11_patch
$(2)/points.txt: $(4) $(5) tools/eco_points.py tools/equiv.mk
	$$(eco_points_run)

$(2)/points.txt: EQ_RELEASED = $(4)
$(2)/points.txt: EQ_PATCHED = $(5)
$(2)/points.txt: EQ_TOP = $(1)
$(2)/points.txt: EQ_DIR = $(2)/points
$(2)/points.txt: EQ_CLOCKS = $(6)
$(2)/points.txt: EQ_BLOCK_LIBS = $(7)

$(2)/patch_cells.tcl: $(5) $(2)/points.txt scripts/functional_eco.py $(8)
	@echo "$(1): release 1.1 patch"
	@$(PYTHON) scripts/functional_eco.py $(5) $(2)/points.txt --lef $(8) --scan-map $(R11_SCAN_MAP) \
		--prefix $(R11_PREFIX) --tcl $$@ --json $(2)/patch_cells.json

$(2)/patch.sum: $(3).odb $(2)/patch_cells.tcl flow/release_1_1/patch.tcl flow/eco/kit_update.tcl $(eco_kit) \
		$(flow_common) $(eco_inputs_$(1)) $(if $(filter bgcal,$(1)),$(9)/views/bgcal_lane_ss.lib) FORCE
	$$(content_sum)

$(2)/patch.odb: $(2)/patch.sum
	@mkdir -p $(2)/logs $(2)/reports
	@echo "$(1): release 1.1 patch stage"
	@LEVEL=$(1) BUILD_DIR=$(2) ECO_START=$$$$(realpath --relative-to=$(2) $(3)) ECO_PATCH=$(2)/patch_cells.tcl \
		ECO_PREFIX=$(R11_PREFIX) KIT_DIR=$(KIT) LANE_BUILD_DIR=$(9) LANE_VIEW_DIR=$(9)/views THREADS=$(THREADS) \
		LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) $$(pnr_run) flow/release_1_1/patch.tcl > $(2)/logs/patch.log 2>&1 \
		|| { tail -20 $(2)/logs/patch.log; exit 1; }

$(2)/fill.sum: $(2)/patch.odb flow/release_1_1/fill.tcl flow/eco/kit_update.tcl $(eco_kit) $(flow_common) FORCE
	$$(content_sum)

$(2)/fill.odb: $(2)/fill.sum
	@echo "$(1): release 1.1 fill"
	@LEVEL=$(1) BUILD_DIR=$(2) KIT_DIR=$(KIT) LANE_BUILD_DIR=$(9) LANE_VIEW_DIR=$(9)/views THREADS=$(THREADS) \
		LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) $$(pnr_run) flow/release_1_1/fill.tcl > $(2)/logs/fill.log 2>&1 \
		|| { tail -20 $(2)/logs/fill.log; exit 1; }

$(2)/final.sum: $(2)/fill.odb flow/eco/final.tcl flow/stream_gds.py flow/eco/kit_update.tcl $(eco_kit) $(flow_common) \
		$(if $(filter bgcal,$(1)),$(9)/final.gds) FORCE
	$$(content_sum)

$(2)/final.odb: $(2)/final.sum
	@echo "$(1): release 1.1 final layout"
	@LEVEL=$(1) BUILD_DIR=$(2) KIT_DIR=$(KIT) LANE_BUILD_DIR=$(9) LANE_VIEW_DIR=$(9)/views THREADS=$(THREADS) \
		LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) $$(pnr_run) flow/eco/final.tcl > $(2)/logs/final.log 2>&1 \
		|| { tail -20 $(2)/logs/final.log; exit 1; }

$(2)/final.def $(2)/final.v $(2)/final.gds: $(2)/final.odb

$(2)/views.sum: $(2)/final.odb flow/eco/views.tcl flow/eco/kit_update.tcl scripts/open_abstract_layers.py $(eco_kit) \
		$(flow_common) FORCE
	$$(content_sum)

$(2)/views/$(1)_ss.lib: $(2)/views.sum
	@for corner in SS TT FF; do \
		echo "$(1): release 1.1 views $$$$corner"; \
		CORNER=$$$$corner LEVEL=$(1) BUILD_DIR=$(2) KIT_DIR=$(KIT) LANE_BUILD_DIR=$(9) LANE_VIEW_DIR=$(9)/views \
			THREADS=$(THREADS) $$(pnr_run) flow/eco/views.tcl > $(2)/logs/views_$$$$corner.log 2>&1 \
			|| { tail -20 $(2)/logs/views_$$$$corner.log; exit 1; }; \
	done

$(2)/views/$(1).lef $(2)/views/$(1)_tt.lib $(2)/views/$(1)_ff.lib: $(2)/views/$(1)_ss.lib
endef

# Lane: from the kit update's routed lane
$(eval $(call r11_synth,bgcal_lane,$(R11_LANE),bgcal_lane,$(R11_SRC)/rtl/bgcal_lane.f,\
	constraints/bgcal_lane/func.sdc constraints/bgcal_lane/flow_case.sdc,,))
$(eval $(call r11_patch,bgcal_lane,$(R11_LANE),$(LANE_ECO)/final,$(LANE)/1_synth.v,$(R11_LANE)/synth/1_synth.v,\
	sclk,,$(R11_CELL_LEFS),$(R11_LANE)))

# Top: from the kit update's routed top, with the lanes of release 1.1. CI,
# which routes no lane, synthesizes it against other lane views of the same
# ports (R11_SYNTH_LANE_VIEWS).
R11_SYNTH_LANE_VIEWS ?= $(R11_LANE)/views
$(eval $(call r11_synth,bgcal,$(R11_TOP),bgcal,$(R11_SRC)/rtl/bgcal.f,\
	constraints/bgcal/func.sdc constraints/bgcal/flow_case.sdc,\
	SYNTH_BLACKBOXES=bgcal_lane SYNTH_KEEP_MODULES=bgcal_reset SYNTH_BLOCK_LIBS=$(R11_SYNTH_LANE_VIEWS)/bgcal_lane_ss.lib,\
	$(R11_SYNTH_LANE_VIEWS)/bgcal_lane_ss.lib))
$(eval $(call r11_patch,bgcal,$(R11_TOP),$(TOP_ECO)/final,$(TOP)/1_synth.v,$(R11_TOP)/synth/1_synth.v,\
	sclk cclk,$(R11_LANE)/views/bgcal_lane_ss.lib,$(R11_CELL_LEFS) $(R11_LANE)/views/bgcal_lane.lef,$(R11_LANE)))

release-1.1-lane: $(R11_LANE)/final.odb $(R11_LANE)/views/bgcal_lane_ss.lib
release-1.1-top: $(R11_TOP)/final.odb $(R11_TOP)/views/bgcal_ss.lib
release-1.1: release-1.1-lane release-1.1-top

# Equivalence of each level's patched layout with the patched RTL
release-1.1-lane-equiv: $(R11_LANE)/final.v $(R11_LANE)/synth/1_synth.v
	$(equiv_run)

release-1.1-lane-equiv: EQ_TOP = bgcal_lane
release-1.1-lane-equiv: EQ_NETLIST = $(R11_LANE)/final.v
release-1.1-lane-equiv: EQ_LIST = $(R11_SRC)/rtl/bgcal_lane.f
release-1.1-lane-equiv: EQ_STAGES = $(R11_LANE)/synth/1_synth_stages
release-1.1-lane-equiv: EQ_DIR = $(R11_LANE)/equiv
release-1.1-lane-equiv: EQ_CLOCKS = sclk
release-1.1-lane-equiv: EQ_RESET = rst_n 0
release-1.1-lane-equiv: EQ_RESET_CYCLES = 1
release-1.1-lane-equiv: EQ_CONSTANTS = scan_en 0

release-1.1-top-equiv: $(R11_TOP)/final.v $(R11_TOP)/synth/1_synth.v
	$(equiv_run)

release-1.1-top-equiv: EQ_TOP = bgcal
release-1.1-top-equiv: EQ_NETLIST = $(R11_TOP)/final.v
release-1.1-top-equiv: EQ_LIST = $(R11_SRC)/rtl/bgcal.f
release-1.1-top-equiv: EQ_STAGES = $(R11_TOP)/synth/1_synth_stages
release-1.1-top-equiv: EQ_DIR = $(R11_TOP)/equiv
release-1.1-top-equiv: EQ_CLOCKS = sclk cclk
release-1.1-top-equiv: EQ_RESET = srst_n 0 crst_n 0
release-1.1-top-equiv: EQ_RESET_CYCLES = 8
release-1.1-top-equiv: EQ_CONSTANTS = scan_en 0 scan_mode 0
release-1.1-top-equiv: EQ_BLACKBOXES = bgcal_lane
release-1.1-top-equiv: EQ_BLOCK_LIBS = $(R11_LANE)/views/bgcal_lane_ss.lib

release-1.1-equiv: release-1.1-lane-equiv release-1.1-top-equiv

# Whole sign-off of each level of release 1.1, each in its own folder
release-1.1-lane-signoff: $(R11_LANE)/final.def $(R11_LANE)/final.gds $(R11_LANE)/synth/1_synth.v \
		$(LANE_ECO)/final.def $(R11_SRC)/designs/bgcal.json
	signoff run signoff/bgcal_lane_1_1.toml --out build/signoff/bgcal_lane_1_1

release-1.1-top-signoff: $(R11_TOP)/final.def $(R11_TOP)/final.gds $(R11_TOP)/synth/1_synth.v \
		$(TOP_ECO)/final.def $(R11_LANE)/views/bgcal_lane_ss.lib $(R11_LANE)/final.gds $(R11_SRC)/designs/bgcal.json
	signoff run signoff/bgcal_1_1.toml --out build/signoff/bgcal_1_1

# Release 1.1 from the released layouts, which make rebuilds when they are
# absent: the patch of both levels, its proof, its sign-off, and the
# project's own checks with the ECO's conditions
release-1.1-signoff:
	$(MAKE) release-1.1
	$(MAKE) release-1.1-equiv
	$(MAKE) release-1.1-lane-signoff
	$(MAKE) release-1.1-top-signoff
	$(MAKE) checks CHECK_STAGE=release_1_1
