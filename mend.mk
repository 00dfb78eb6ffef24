# Releases 1.2 and 2.1: the configuration port's reset mend, taken by
# functional ECO on the released tops of releases 1.1 and 2.0. The lanes'
# RTL is unchanged, so each release keeps the lane of the release it mends.

MEND_PATCHES := $(sort $(wildcard eco/release_1_2/*.patch))
R12 := build/release_1_2
R21 := build/release_2_1
R12_PATCHES := $(R11_PATCHES) $(MEND_PATCHES)
R21_PATCHES := $(G12_PATCHES) $(MEND_PATCHES)
MEND_SCAN_MAP := $(R11_SCAN_MAP)

# Settings, floorplan, grid and constraints of each level, without the lane
# views of release 1.0, which the patch stages take from the lane they keep
mend_inputs_bgcal := $(filter-out $(LANE_VIEWS)/%,$(level_inputs_bgcal))
mend_inputs_bgcal_g12 := $(level_inputs_bgcal_g12)

.PHONY: release-1.2-sources release-2.1-sources release-1.2 release-2.1 release-1.2-equiv release-2.1-equiv \
	release-1.2-lane-equiv release-1.2-top-equiv release-2.1-lane-equiv release-2.1-top-equiv \
	release-1.2-lane-signoff release-1.2-top-signoff release-2.1-lane-signoff release-2.1-top-signoff \
	release-1.2-signoff release-2.1-signoff

# Patched copy of the sources: folder, patches, release
define mend_sources
$(1)/src.sum: scripts/release_copy.py $(2) $(r11_frozen) FORCE
	$$(content_sum)

$(1)/src/designs/bgcal.json: $(1)/src.sum
	@echo "release $(3): patched sources"
	@$$(PYTHON) scripts/release_copy.py $(1)/src $(2)
	@echo "release $(3): case files from the patched model"
	@cd $(1)/src && $$(PYTHON) tests/cases/gen_cases.py
endef

$(eval $(call mend_sources,$(R12),$(R12_PATCHES),1.2))
$(eval $(call mend_sources,$(R21),$(R21_PATCHES),2.1))
release-1.2-sources: $(R12)/src/designs/bgcal.json
release-2.1-sources: $(R21)/src/designs/bgcal.json

# Synthesis of the patched top with the settings of the release it mends:
# release, folder, release folder, constraints, lane views, effort, price on
# leaky cells
define mend_synth
$(2)/synth.sum: $(3)/src.sum tools/synth.tcl flow/settings/kit.tcl $(4) constraints/derate.sdc \
		$(KIT)/banned_cells.txt tools/tools.mk /opt/signoff/sdc.tcl $(5)/bgcal_lane_ss.lib FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(tool_versions)"; echo "$(6) $(7)"; sha256sum $$(filter-out FORCE,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@F): inputs changed"; fi

$(2)/synth/1_synth.v: $(2)/synth.sum $(3)/src/designs/bgcal.json
	@mkdir -p $(2)/logs
	@echo "bgcal: release $(1) synthesis"
	@SYNTH_TOP=bgcal SYNTH_FILELIST=$(3)/src/rtl/bgcal.f SYNTH_SDC="$(4)" SYNTH_BANNED_CELLS=$(KIT)/banned_cells.txt \
		SYNTH_BLACKBOXES=bgcal_lane SYNTH_KEEP_MODULES=bgcal_reset SYNTH_BLOCK_LIBS=$(5)/bgcal_lane_ss.lib \
		SYNTH_OUT_DIR=$(2)/synth SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(6) SYNTH_LEAK_PRICE=$(7) \
		$(SYNTH_TOOL) tools/synth.tcl > $(2)/logs/synth.log 2>&1 || { tail -20 $(2)/logs/synth.log; exit 1; }
endef

# Patch of the released top: release, folder, level, released database
# (without .odb), released netlist, lane folder with final.gds, lane views,
# name prefix of the new cells and nets
define mend_patch
$(2)/points.txt: $(5) $(2)/synth/1_synth.v tools/eco_points.py tools/equiv.mk
	$$(eco_points_run)

$(2)/points.txt: EQ_RELEASED = $(5)
$(2)/points.txt: EQ_PATCHED = $(2)/synth/1_synth.v
$(2)/points.txt: EQ_TOP = bgcal
$(2)/points.txt: EQ_DIR = $(2)/points
$(2)/points.txt: EQ_CLOCKS = sclk cclk
$(2)/points.txt: EQ_BLOCK_LIBS = $(7)/bgcal_lane_ss.lib

$(2)/patch_cells.tcl: $(2)/synth/1_synth.v $(2)/points.txt scripts/functional_eco.py $(R11_CELL_LEFS) \
		$(7)/bgcal_lane.lef
	@echo "bgcal: release $(1) patch"
	@$(PYTHON) scripts/functional_eco.py $(2)/synth/1_synth.v $(2)/points.txt --lef $(R11_CELL_LEFS) \
		$(7)/bgcal_lane.lef --scan-map $(MEND_SCAN_MAP) --prefix $(8) --tcl $$@ --json $(2)/patch_cells.json

$(2)/patch.sum: $(4).odb $(2)/patch_cells.tcl flow/release_1_2/patch.tcl flow/release_1_1/patch.tcl \
		flow/eco/kit_update.tcl $(eco_kit) $(flow_common) $(mend_inputs_$(3)) $(7)/bgcal_lane.lef \
		$(7)/bgcal_lane_ss.lib $(7)/bgcal_lane_ff.lib FORCE
	$$(content_sum)

$(2)/patch.odb: $(2)/patch.sum
	@mkdir -p $(2)/logs $(2)/reports
	@echo "bgcal: release $(1) patch stage"
	@LEVEL=$(3) BUILD_DIR=$(2) ECO_START=$$$$(realpath --relative-to=$(2) $(4)) ECO_PATCH=$(2)/patch_cells.tcl \
		ECO_PREFIX=$(8) KIT_DIR=$(KIT) LANE_BUILD_DIR=$(6) LANE_VIEW_DIR=$(7) THREADS=$(THREADS) \
		LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) $$(pnr_run) flow/release_1_2/patch.tcl > $(2)/logs/patch.log 2>&1 \
		|| { tail -20 $(2)/logs/patch.log; exit 1; }

$(2)/fill.sum: $(2)/patch.odb flow/release_1_1/fill.tcl flow/eco/kit_update.tcl $(eco_kit) $(flow_common) FORCE
	$$(content_sum)

$(2)/fill.odb: $(2)/fill.sum
	@echo "bgcal: release $(1) fill"
	@LEVEL=$(3) BUILD_DIR=$(2) KIT_DIR=$(KIT) LANE_BUILD_DIR=$(6) LANE_VIEW_DIR=$(7) THREADS=$(THREADS) \
		LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) $$(pnr_run) flow/release_1_1/fill.tcl > $(2)/logs/fill.log 2>&1 \
		|| { tail -20 $(2)/logs/fill.log; exit 1; }

$(2)/final.sum: $(2)/fill.odb flow/eco/final.tcl flow/stream_gds.py flow/eco/kit_update.tcl $(eco_kit) \
		$(flow_common) $(6)/final.gds FORCE
	$$(content_sum)

$(2)/final.odb: $(2)/final.sum
	@echo "bgcal: release $(1) final layout"
	@LEVEL=$(3) BUILD_DIR=$(2) KIT_DIR=$(KIT) LANE_BUILD_DIR=$(6) LANE_VIEW_DIR=$(7) THREADS=$(THREADS) \
		LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) $$(pnr_run) flow/eco/final.tcl > $(2)/logs/final.log 2>&1 \
		|| { tail -20 $(2)/logs/final.log; exit 1; }

$(2)/final.def $(2)/final.v $(2)/final.gds: $(2)/final.odb

$(2)/views.sum: $(2)/final.odb flow/eco/views.tcl flow/eco/kit_update.tcl scripts/open_abstract_layers.py $(eco_kit) \
		$(flow_common) FORCE
	$$(content_sum)

$(2)/views/bgcal_ss.lib: $(2)/views.sum
	@for corner in SS TT FF; do \
		echo "bgcal: release $(1) views $$$$corner"; \
		CORNER=$$$$corner LEVEL=$(3) BUILD_DIR=$(2) KIT_DIR=$(KIT) LANE_BUILD_DIR=$(6) LANE_VIEW_DIR=$(7) \
			THREADS=$(THREADS) $$(pnr_run) flow/eco/views.tcl > $(2)/logs/views_$$$$corner.log 2>&1 \
			|| { tail -20 $(2)/logs/views_$$$$corner.log; exit 1; }; \
	done

$(2)/views/bgcal.lef $(2)/views/bgcal_tt.lib $(2)/views/bgcal_ff.lib: $(2)/views/bgcal_ss.lib
endef

# Release 1.2: release 1.1's lane, and its top patched
R12_TOP := $(R12)/top
R12_SDC := constraints/bgcal/func.sdc constraints/bgcal/flow_case.sdc
MEND_R12_SYNTH_LANE_VIEWS ?= $(R11_LANE)/views
$(eval $(call mend_synth,1.2,$(R12_TOP),$(R12),$(R12_SDC),$(MEND_R12_SYNTH_LANE_VIEWS),$(SYNTH_EFFORT),$(SYNTH_LEAK_PRICE)))
$(eval $(call mend_patch,1.2,$(R12_TOP),bgcal,$(R11_TOP)/final,$(R11_TOP)/synth/1_synth.v,$(R11_LANE),$(R11_LANE)/views,eco12_))

# Release 2.1: release 2.0's lane, and its top patched. The final stage takes
# the lane's layout as final.gds in the lane folder, so the release's lane
# folder links to release 2.0's routed lane.
R21_TOP := $(R21)/top
R21_LANE := $(R21)/lane
$(R21_LANE)/final.gds: $(G12_LANE)/17_final.gds
	@mkdir -p $(@D)
	@ln -sfn $(abspath $<) $@

MEND_R21_SYNTH_LANE_VIEWS ?= $(G12_LANE)/routed_views
$(eval $(call mend_synth,2.1,$(R21_TOP),$(R21),$(G12_TOP_SDC),$(MEND_R21_SYNTH_LANE_VIEWS),$(G12_EFFORT),$(G12_LEAK_PRICE)))
$(eval $(call mend_patch,2.1,$(R21_TOP),bgcal_g12,$(G12_TOP)/17_final,$(G12_TOP)/1_synth.v,$(R21_LANE),$(G12_LANE)/routed_views,eco21_))

release-1.2: $(R12_TOP)/final.odb $(R12_TOP)/views/bgcal_ss.lib
release-2.1: $(R21_TOP)/final.odb $(R21_TOP)/views/bgcal_ss.lib

# Equivalence of each level's layout with the release's RTL. The lanes are
# the mended releases' own, proved against the new copy of the lane's RTL.
define mend_equiv
$(1)-lane-equiv: $(2) $(3)/src/designs/bgcal.json
	$$(equiv_run)

$(1)-lane-equiv: EQ_TOP = bgcal_lane
$(1)-lane-equiv: EQ_NETLIST = $(2)
$(1)-lane-equiv: EQ_LIST = $(3)/src/rtl/bgcal_lane.f
$(1)-lane-equiv: EQ_STAGES = $(4)
$(1)-lane-equiv: EQ_DIR = $(3)/lane_equiv
$(1)-lane-equiv: EQ_CLOCKS = sclk
$(1)-lane-equiv: EQ_RESET = rst_n 0
$(1)-lane-equiv: EQ_RESET_CYCLES = 1
$(1)-lane-equiv: EQ_CONSTANTS = scan_en 0

$(1)-top-equiv: $(3)/top/final.v $(3)/top/synth/1_synth.v
	$$(equiv_run)

$(1)-top-equiv: EQ_TOP = bgcal
$(1)-top-equiv: EQ_NETLIST = $(3)/top/final.v
$(1)-top-equiv: EQ_LIST = $(3)/src/rtl/bgcal.f
$(1)-top-equiv: EQ_STAGES = $(3)/top/synth/1_synth_stages
$(1)-top-equiv: EQ_DIR = $(3)/top/equiv
$(1)-top-equiv: EQ_CLOCKS = sclk cclk
$(1)-top-equiv: EQ_RESET = srst_n 0 crst_n 0
$(1)-top-equiv: EQ_RESET_CYCLES = 8
$(1)-top-equiv: EQ_CONSTANTS = scan_en 0 scan_mode 0
$(1)-top-equiv: EQ_BLACKBOXES = bgcal_lane
$(1)-top-equiv: EQ_BLOCK_LIBS = $(5)/bgcal_lane_ss.lib

$(1)-equiv: $(1)-lane-equiv $(1)-top-equiv
endef

$(eval $(call mend_equiv,release-1.2,$(R11_LANE)/final.v,$(R12),$(R11_LANE)/synth/1_synth_stages,$(R11_LANE)/views))
$(eval $(call mend_equiv,release-2.1,$(G12_LANE)/17_final.v,$(R21),$(G12_LANE)/1_synth_stages,$(G12_LANE)/routed_views))

# Whole sign-off of each level, each in its own folder
release-1.2-lane-signoff: $(R11_LANE)/final.def $(R11_LANE)/final.gds $(R11_LANE)/synth/1_synth.v \
		$(R12)/src/designs/bgcal.json
	signoff run signoff/bgcal_lane_1_2.toml --out build/signoff/bgcal_lane_1_2

release-1.2-top-signoff: $(R12_TOP)/final.def $(R12_TOP)/final.gds $(R12_TOP)/synth/1_synth.v \
		$(R11_TOP)/final.def $(R11_LANE)/views/bgcal_lane_ss.lib $(R11_LANE)/final.gds $(R12)/src/designs/bgcal.json
	signoff run signoff/bgcal_1_2.toml --out build/signoff/bgcal_1_2

release-2.1-lane-signoff: $(G12_LANE)/17_final.def $(G12_LANE)/17_final.gds $(G12_LANE)/1_synth.v \
		$(R21)/src/designs/bgcal.json
	signoff run signoff/bgcal_lane_2_1.toml --out build/signoff/bgcal_lane_2_1

release-2.1-top-signoff: $(R21_TOP)/final.def $(R21_TOP)/final.gds $(R21_TOP)/synth/1_synth.v \
		$(G12_TOP)/17_final.def $(G12_LANE)/routed_views/bgcal_lane_ss.lib $(G12_LANE)/17_final.gds \
		$(R21)/src/designs/bgcal.json
	signoff run signoff/bgcal_2_1.toml --out build/signoff/bgcal_2_1

# Each release from the released layouts, which make rebuilds when they are
# absent: the patch, its proof, its sign-off, the bench of the release it
# mends (whose latencies the ECO's conditions compare), and the project's own
# checks
release-1.2-signoff:
	$(MAKE) release-1.2
	$(MAKE) release-1.2-equiv
	$(MAKE) release-1.2-lane-signoff
	$(MAKE) release-1.2-top-signoff
	@mkdir -p build/signoff
	$(MAKE) -j2 ci-function-bgcal_lane_1_1 ci-function-bgcal_1_1
	$(MAKE) checks CHECK_STAGE=release_1_2

release-2.1-signoff:
	$(MAKE) release-2.1
	$(MAKE) release-2.1-equiv
	$(MAKE) release-2.1-lane-signoff
	$(MAKE) release-2.1-top-signoff
	@mkdir -p build/signoff
	$(MAKE) -j2 ci-function-bgcal_lane_g12 ci-function-bgcal_g12
	$(MAKE) checks CHECK_STAGE=release_2_1

# Constraints of every delivered release in CI: the sign-off command's early
# run on each level's synthesized netlist, releases 1.1, 2.0, 1.2 and 2.1. CI
# routes no lane, so the tops are synthesized against the views of release
# 1.0's placed lane, which has the same ports, and read with them. The
# netlists go to folders of their own, so that the releases' own synthesis
# results are never replaced.
CI_LANE_VIEWS ?= $(LANE)/views
CI_EARLY ?= build/ci_early
ci_early_folders := R11=$(CI_EARLY)/release_1_1 G12=$(CI_EARLY)/g12 R12=$(CI_EARLY)/release_1_2 \
	R21=$(CI_EARLY)/release_2_1
ci_synth_views := R11_SYNTH_LANE_VIEWS=$(CI_LANE_VIEWS) G12_LANE_VIEWS=$(CI_LANE_VIEWS) \
	MEND_R12_SYNTH_LANE_VIEWS=$(CI_LANE_VIEWS) MEND_R21_SYNTH_LANE_VIEWS=$(CI_LANE_VIEWS)
ci_early_lanes := bgcal_lane_1_1:$(CI_EARLY)/release_1_1/lane/synth/1_synth.v \
	bgcal_lane_1_2:$(CI_EARLY)/release_1_1/lane/synth/1_synth.v bgcal_lane_g12:$(CI_EARLY)/g12/lane/1_synth.v \
	bgcal_lane_2_1:$(CI_EARLY)/g12/lane/1_synth.v
ci_early_tops := bgcal_1_1:$(CI_EARLY)/release_1_1/top/synth/1_synth.v \
	bgcal_1_2:$(CI_EARLY)/release_1_2/top/synth/1_synth.v bgcal_g12:$(CI_EARLY)/g12/top/1_synth.v \
	bgcal_2_1:$(CI_EARLY)/release_2_1/top/synth/1_synth.v
ci_early_names := $(foreach item,$(ci_early_lanes) $(ci_early_tops),$(firstword $(subst :, ,$(item))))

.PHONY: ci-early ci-early-netlists $(addprefix ci-early-,$(ci_early_names))

ci-early-netlists: $(CI_LANE_VIEWS)/bgcal_lane_ss.lib
	$(MAKE) $(sort $(foreach item,$(ci_early_lanes) $(ci_early_tops),$(lastword $(subst :, ,$(item))))) \
		$(ci_early_folders) $(ci_synth_views)

$(foreach item,$(ci_early_lanes) $(ci_early_tops),$(eval ci-early-$(firstword $(subst :, ,$(item))): \
	ci_early_netlist = $(lastword $(subst :, ,$(item)))))
$(foreach item,$(ci_early_tops),$(eval ci-early-$(firstword $(subst :, ,$(item))): \
	ci_early_views = -D lane_views=$(CI_LANE_VIEWS)))

$(addprefix ci-early-,$(ci_early_names)):
	@test -s $(ci_early_netlist) || { echo "ci-early: no netlist $(ci_early_netlist)"; exit 1; }
	@signoff run signoff/$(@:ci-early-%=%).toml --early $(ci_early_netlist) $(ci_early_views) \
		--out build/signoff/$(@:ci-early-%=%).early > build/signoff/$(@:ci-early-%=%).early.log 2>&1; \
		code=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' build/signoff/$(@:ci-early-%=%).early.log \
		| sed 's/^/$(@:ci-early-%=%): /'; \
		if [ $$code -ne 0 ]; then tail -40 build/signoff/$(@:ci-early-%=%).early.log; exit 1; fi

ci-early:
	@mkdir -p build/signoff
	$(MAKE) ci-early-netlists
	$(MAKE) -j4 $(addprefix ci-early-,$(ci_early_names))
