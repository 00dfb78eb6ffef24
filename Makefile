# Bluefin-BGCAL build

THREADS ?= 8
PYTHON ?= python3
include tools/tools.mk

LANE := build/lane
LANE_LIST ?= rtl/bgcal_lane.f
# Lane views that the top reads: those of the routed lane by default, or
# $(LANE)/views for those of the placed lane, which let the top start early
LANE_VIEWS ?= $(LANE)/routed_views
# Options of the place-and-route tool that OpenROAD's commands lack
LAYOUT_TOOL_OPTIONS ?= tools/layout_options.tcl
TOP := build/top
TOP_LIST ?= rtl/bgcal.f

.PHONY: all lane top lane-synth lane-floorplan lane-taps lane-pdn lane-scan-swap lane-global-place \
	lane-scan-stitch lane-place lane-timing lane-views lane-cts lane-global-route lane-antenna lane-route \
	lane-eco lane-fill lane-final lane-routed-views lane-signoff top-synth top-floorplan top-taps top-pdn \
	top-cts top-global-route top-antenna top-route top-eco top-fill top-final top-bumps top-signoff signoff handoff \
	top-scan-swap top-global-place top-scan-stitch top-place top-timing lane-early top-early early \
	check-floorplan check-floorplan-case ci clean-lane clean-top FORCE
.DELETE_ON_ERROR:

all: lane top

# Content stamps
# Each stage has a .sum file that holds the tool versions, the settings given
# on the command line and the hashes of its inputs. The file is rewritten only
# when one of them changes, so a stage is redone when the content of its
# inputs changes, never for a date alone.
stamp_settings = $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)

define content_sum
	@mkdir -p $(@D)
	@{ echo "$(tool_versions)"; echo "$(stamp_settings)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Inputs that every layout stage reads
flow_common := flow/open.tcl flow/report.tcl flow/settings/kit.tcl constraints/derate.sdc \
	tools/tools.mk $(LAYOUT_TOOL_OPTIONS) /opt/signoff/sdc.tcl
level_inputs_bgcal_lane := flow/settings/bgcal_lane.tcl flow/floorplan/bgcal_lane.tcl flow/pdn/bgcal_lane.tcl \
	$(wildcard constraints/bgcal_lane/*.sdc)
level_inputs_bgcal := flow/settings/bgcal.tcl flow/floorplan/bgcal.tcl flow/pdn/bgcal.tcl \
	$(wildcard constraints/bgcal/*.sdc) $(LANE_VIEWS)/bgcal_lane.lef $(LANE_VIEWS)/bgcal_lane_ss.lib

# Sources named by a file list
list_sources = $(1) $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^[[:space:]]*$$/d' -e '/^[+-]/d' $(1) 2>/dev/null)

# Layout stage: folder, level, stage, previous output, own output
define layout_stage
$(1)/$(3).sum: $(4) flow/$(3).tcl $(flow_common) $(level_inputs_$(2)) FORCE
	$$(content_sum)

$(or $(5),$(1)/$(3).odb): $(1)/$(3).sum
	@mkdir -p $(1)/logs
	@echo "$(2): $(3)"
	@LEVEL=$(2) BUILD_DIR=$(1) LANE_BUILD_DIR=$(LANE) LANE_VIEW_DIR=$(LANE_VIEWS) THREADS=$(THREADS) \
		LAYOUT_TOOL_OPTIONS=$(LAYOUT_TOOL_OPTIONS) $$(pnr_run) flow/$(3).tcl > $(1)/logs/$(3).log 2>&1 \
		|| { tail -20 $(1)/logs/$(3).log; exit 1; }
endef

# Lane synthesis
$(LANE)/1_synth.sum: $(call list_sources,$(LANE_LIST)) tools/synth.tcl flow/settings/kit.tcl \
		constraints/bgcal_lane/func.sdc constraints/bgcal_lane/flow_case.sdc constraints/derate.sdc tools/tools.mk /opt/signoff/sdc.tcl FORCE
	$(content_sum)

$(LANE)/1_synth.v: $(LANE)/1_synth.sum
	@mkdir -p $(LANE)/logs
	@echo "bgcal_lane: 1_synth"
	@SYNTH_TOP=bgcal_lane SYNTH_FILELIST=$(LANE_LIST) SYNTH_SDC="constraints/bgcal_lane/func.sdc constraints/bgcal_lane/flow_case.sdc" \
		SYNTH_OUT_DIR=$(LANE) SYNTH_THREADS=$(THREADS) $(synth_run) > $(LANE)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(LANE)/logs/1_synth.log; exit 1; }

# Lane layout
$(eval $(call layout_stage,$(LANE),bgcal_lane,2_floorplan,$(LANE)/1_synth.v))
$(eval $(call layout_stage,$(LANE),bgcal_lane,3_taps,$(LANE)/2_floorplan.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,4_pdn,$(LANE)/3_taps.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,5_scan_swap,$(LANE)/4_pdn.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,6_global_place,$(LANE)/5_scan_swap.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,7_scan_stitch,$(LANE)/6_global_place.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,8_detail_place,$(LANE)/7_scan_stitch.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,9_timing,$(LANE)/8_detail_place.odb,$(LANE)/reports/9_timing.txt))

# Lane views, one corner a session
$(LANE)/10_views.sum: $(LANE)/8_detail_place.odb flow/10_views.tcl $(flow_common) $(level_inputs_bgcal_lane) FORCE
	$(content_sum)

$(LANE)/views/bgcal_lane_ss.lib: $(LANE)/10_views.sum
	@mkdir -p $(LANE)/logs
	@for corner in SS TT FF; do \
		echo "bgcal_lane: 10_views $$corner"; \
		CORNER=$$corner LEVEL=bgcal_lane BUILD_DIR=$(LANE) THREADS=$(THREADS) $(pnr_run) flow/10_views.tcl \
			> $(LANE)/logs/10_views_$$corner.log 2>&1 || { tail -20 $(LANE)/logs/10_views_$$corner.log; exit 1; }; \
	done

$(LANE)/8_detail_place.def: $(LANE)/8_detail_place.odb
$(LANE)/views/bgcal_lane.lef $(LANE)/views/bgcal_lane_tt.lib $(LANE)/views/bgcal_lane_ff.lib: $(LANE)/views/bgcal_lane_ss.lib

# Lane clock tree, routing, fill and the final layout
$(eval $(call layout_stage,$(LANE),bgcal_lane,11_cts,$(LANE)/8_detail_place.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,12_global_route,$(LANE)/11_cts.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,13_antenna,$(LANE)/12_global_route.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,14_detail_route,$(LANE)/13_antenna.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,15_eco,$(LANE)/14_detail_route.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,16_fill,$(LANE)/15_eco.odb))
$(eval $(call layout_stage,$(LANE),bgcal_lane,17_final,$(LANE)/16_fill.odb flow/stream_gds.py))
$(LANE)/17_final.def $(LANE)/17_final.v $(LANE)/17_final.gds: $(LANE)/17_final.odb

# Lane views of the routed lane, one corner a session
$(LANE)/18_views.sum: $(LANE)/17_final.odb flow/18_views.tcl scripts/open_abstract_layers.py $(flow_common) $(level_inputs_bgcal_lane) FORCE
	$(content_sum)

$(LANE)/routed_views/bgcal_lane_ss.lib: $(LANE)/18_views.sum
	@mkdir -p $(LANE)/logs
	@for corner in SS TT FF; do \
		echo "bgcal_lane: 18_views $$corner"; \
		CORNER=$$corner LEVEL=bgcal_lane BUILD_DIR=$(LANE) THREADS=$(THREADS) $(pnr_run) flow/18_views.tcl \
			> $(LANE)/logs/18_views_$$corner.log 2>&1 || { tail -20 $(LANE)/logs/18_views_$$corner.log; exit 1; }; \
	done

$(LANE)/routed_views/bgcal_lane.lef $(LANE)/routed_views/bgcal_lane_tt.lib $(LANE)/routed_views/bgcal_lane_ff.lib: \
	$(LANE)/routed_views/bgcal_lane_ss.lib

# Top synthesis, with the lane as a block
$(TOP)/1_synth.sum: $(call list_sources,$(TOP_LIST)) tools/synth.tcl flow/settings/kit.tcl \
		constraints/bgcal/func.sdc constraints/bgcal/flow_case.sdc constraints/derate.sdc tools/tools.mk /opt/signoff/sdc.tcl \
		$(LANE_VIEWS)/bgcal_lane_ss.lib FORCE
	$(content_sum)

$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	@mkdir -p $(TOP)/logs
	@echo "bgcal: 1_synth"
	@SYNTH_TOP=bgcal SYNTH_FILELIST=$(TOP_LIST) SYNTH_SDC="constraints/bgcal/func.sdc constraints/bgcal/flow_case.sdc" \
		SYNTH_BLACKBOXES=bgcal_lane SYNTH_KEEP_MODULES=bgcal_reset SYNTH_BLOCK_LIBS=$(LANE_VIEWS)/bgcal_lane_ss.lib \
		SYNTH_OUT_DIR=$(TOP) SYNTH_THREADS=$(THREADS) $(synth_run) > $(TOP)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(TOP)/logs/1_synth.log; exit 1; }

# Top layout
$(eval $(call layout_stage,$(TOP),bgcal,2_floorplan,$(TOP)/1_synth.v))
$(eval $(call layout_stage,$(TOP),bgcal,3_taps,$(TOP)/2_floorplan.odb))
$(eval $(call layout_stage,$(TOP),bgcal,4_pdn,$(TOP)/3_taps.odb))
$(eval $(call layout_stage,$(TOP),bgcal,5_scan_swap,$(TOP)/4_pdn.odb))
$(eval $(call layout_stage,$(TOP),bgcal,6_global_place,$(TOP)/5_scan_swap.odb))
$(eval $(call layout_stage,$(TOP),bgcal,7_scan_stitch,$(TOP)/6_global_place.odb))
$(eval $(call layout_stage,$(TOP),bgcal,8_detail_place,$(TOP)/7_scan_stitch.odb))
$(eval $(call layout_stage,$(TOP),bgcal,9_timing,$(TOP)/8_detail_place.odb,$(TOP)/reports/9_timing.txt))

$(TOP)/8_detail_place.def: $(TOP)/8_detail_place.odb

# Top clock tree, routing, fill and the final layout, with the routed lane's
# layout streamed in
$(eval $(call layout_stage,$(TOP),bgcal,11_cts,$(TOP)/8_detail_place.odb))
$(eval $(call layout_stage,$(TOP),bgcal,12_global_route,$(TOP)/11_cts.odb))
$(eval $(call layout_stage,$(TOP),bgcal,13_antenna,$(TOP)/12_global_route.odb))
$(eval $(call layout_stage,$(TOP),bgcal,14_detail_route,$(TOP)/13_antenna.odb))
$(eval $(call layout_stage,$(TOP),bgcal,15_eco,$(TOP)/14_detail_route.odb))
$(eval $(call layout_stage,$(TOP),bgcal,16_fill,$(TOP)/15_eco.odb))
$(eval $(call layout_stage,$(TOP),bgcal,17_final,$(TOP)/16_fill.odb $(LANE)/17_final.gds flow/stream_gds.py))
$(TOP)/17_final.def $(TOP)/17_final.v $(TOP)/17_final.gds: $(TOP)/17_final.odb

# Bump feed points of the top's grid for sign-off, from the straps of the
# placed top; the file is committed and written again when the grid moves
top-bumps: $(TOP)/8_detail_place.def flow/bump_sources.py flow/settings/bgcal.tcl
	$(PYTHON) flow/bump_sources.py $(TOP)/8_detail_place.def signoff/bgcal_bumps.toml

# Targets by level and stage
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-taps: $(LANE)/3_taps.odb
lane-pdn: $(LANE)/4_pdn.odb
lane-scan-swap: $(LANE)/5_scan_swap.odb
lane-global-place: $(LANE)/6_global_place.odb
lane-scan-stitch: $(LANE)/7_scan_stitch.odb
lane-place: $(LANE)/8_detail_place.odb
lane-timing: $(LANE)/reports/9_timing.txt
lane-views: $(LANE)/views/bgcal_lane_ss.lib
lane-cts: $(LANE)/11_cts.odb
lane-global-route: $(LANE)/12_global_route.odb
lane-antenna: $(LANE)/13_antenna.odb
lane-route: $(LANE)/14_detail_route.odb
lane-eco: $(LANE)/15_eco.odb
lane-fill: $(LANE)/16_fill.odb
lane-final: $(LANE)/17_final.odb
lane-routed-views: $(LANE)/routed_views/bgcal_lane_ss.lib
lane: lane-timing lane-views lane-final lane-routed-views

# Lane equivalence check
include tools/equiv.mk

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-taps: $(TOP)/3_taps.odb
top-pdn: $(TOP)/4_pdn.odb
top-scan-swap: $(TOP)/5_scan_swap.odb
top-global-place: $(TOP)/6_global_place.odb
top-scan-stitch: $(TOP)/7_scan_stitch.odb
top-place: $(TOP)/8_detail_place.odb
top-timing: $(TOP)/reports/9_timing.txt
top-cts: $(TOP)/11_cts.odb
top-global-route: $(TOP)/12_global_route.odb
top-antenna: $(TOP)/13_antenna.odb
top-route: $(TOP)/14_detail_route.odb
top-eco: $(TOP)/15_eco.odb
top-fill: $(TOP)/16_fill.odb
top-final: $(TOP)/17_final.odb
top: top-timing

# Sign-off of constraints and taps on the placed layouts
lane-early: $(LANE)/8_detail_place.def
	signoff run signoff/bgcal_lane.toml --early $< --out build/signoff/bgcal_lane.early

top-early: $(TOP)/8_detail_place.def
	signoff run signoff/bgcal.toml --early $< -D lane_views=$(LANE_VIEWS) --out build/signoff/bgcal.early

early: lane-early top-early

# Whole sign-off of the routed lane; it empties its folder first
lane-signoff: $(LANE)/17_final.def $(LANE)/17_final.gds $(LANE)/1_synth.v
	signoff run signoff/bgcal_lane.toml --out build/signoff/bgcal_lane

# Whole sign-off of the routed top with the routed lane's views
top-signoff: $(TOP)/17_final.def $(TOP)/17_final.gds $(TOP)/1_synth.v $(LANE)/routed_views/bgcal_lane_ss.lib \
		$(LANE)/17_final.gds
	signoff run signoff/bgcal.toml --out build/signoff/bgcal

# Every level from its sources to GDS, the sign-off command on each, the
# kit-update ECO of both levels and its sign-off, the project's own checks on
# the routed and the ECO'd layouts, and then release 1.1 with its sign-off;
# it runs outside CI
signoff:
	$(MAKE) lane lane-routed-views
	$(MAKE) lane-signoff
	$(MAKE) top-final
	$(MAKE) top-signoff
	$(MAKE) checks CHECK_STAGE=routed
	$(MAKE) eco-signoff
	$(MAKE) checks CHECK_STAGE=eco
	$(MAKE) release-1.1-signoff

# Hand-off views of both levels of a release: databases, layouts, netlists,
# parasitics by corner, constraints by mode, abstracts and timing views, with
# a manifest of their hashes. It collects the layouts and their sign-off runs
# and builds nothing, so run the release's sign-off first: make
# release-1.2-signoff for release 1.2 (the default), release-2.1-signoff for
# 2.1, release-1.1-signoff for 1.1, g12-signoff for 2.0 and eco-signoff for
# 1.0. Releases 1.2 and 2.1 keep the lanes of 1.1 and 2.0, with sign-off runs
# of their own.
HANDOFF := build/handoff
HANDOFF_RELEASE ?= 1.2
handoff_lane_final = final
handoff_top_final = final
handoff_lane_views = views
handoff_top_views = views
handoff_constraints =
ifeq ($(HANDOFF_RELEASE),1.2)
handoff_lane = $(R11_LANE)
handoff_top = $(R12_TOP)
handoff_runs = _1_2
else ifeq ($(HANDOFF_RELEASE),2.1)
handoff_lane = $(G12_LANE)
handoff_top = $(R21_TOP)
handoff_runs = _2_1
handoff_lane_final = 17_final
handoff_lane_views = routed_views
handoff_constraints = _g12
else ifeq ($(HANDOFF_RELEASE),1.1)
handoff_lane = $(R11_LANE)
handoff_top = $(R11_TOP)
handoff_runs = _1_1
else ifeq ($(HANDOFF_RELEASE),1.0)
handoff_lane = $(LANE_ECO)
handoff_top = $(TOP_ECO)
handoff_runs = _eco
else ifeq ($(HANDOFF_RELEASE),2.0)
handoff_lane = $(G12_LANE)
handoff_top = $(G12_TOP)
handoff_runs = _g12
handoff_lane_final = 17_final
handoff_top_final = 17_final
handoff_lane_views = routed_views
handoff_top_views = routed_views
handoff_constraints = _g12
else
$(error HANDOFF_RELEASE is $(HANDOFF_RELEASE), not 1.2, 2.1, 1.1, 1.0 or 2.0)
endif
handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/bgcal_lane $(HANDOFF)/bgcal
	@echo "handoff: listing the views of bgcal_lane and bgcal"
	@for level in bgcal_lane bgcal; do \
		if [ $$level = bgcal ]; then eco=$(handoff_top); final=$(handoff_top_final); views=$(handoff_top_views); \
		else eco=$(handoff_lane); final=$(handoff_lane_final); views=$(handoff_lane_views); fi; \
		run=build/signoff/$${level}$(handoff_runs); \
		for type in odb def gds v; do echo "$$eco/$$final.$$type $$level/final.$$type"; done; \
		echo "$$eco/$$views/$$level.lef $$level/$$level.lef"; \
		for corner in ss tt ff; do \
			echo "$$eco/$$views/$${level}_$$corner.lib $$level/$${level}_$$corner.lib"; \
			echo "$$run/parasitics/$$(echo $$corner | tr a-z A-Z).spef $$level/$${level}_$$corner.spef"; \
		done; \
		for mode in func shift; do \
			echo "constraints/$${level}$(handoff_constraints)/$$mode.sdc $$level/$$mode.sdc"; \
			echo "constraints/$${level}$(handoff_constraints)/$${mode}_case.sdc $$level/$${mode}_case.sdc"; \
		done; \
	done > $(HANDOFF)/files.txt
	@echo "constraints/derate.sdc derate.sdc" >> $(HANDOFF)/files.txt

# Stop before copying if a file is missing or empty, or if a sign-off run is
# older than the database that it should have extracted
	@missing=0; \
	while read source target; do \
		if [ ! -s $$source ]; then echo "handoff: missing or empty: $$source"; missing=1; fi; \
	done < $(HANDOFF)/files.txt; \
	for pair in bgcal_lane:$(handoff_lane)/$(handoff_lane_final) bgcal:$(handoff_top)/$(handoff_top_final); do \
		report=build/signoff/$${pair%%:*}$(handoff_runs)/report.json; def=$${pair#*:}.def; \
		if [ ! -s $$report ]; then echo "handoff: missing or empty: $$report"; missing=1; \
		elif [ -e $$def ] && [ ! $$report -nt $$def ]; then \
			echo "handoff: $$report is older than $$def"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then \
		rm -rf $(HANDOFF); echo "handoff: FAIL, nothing collected; run the sign-off of release $(HANDOFF_RELEASE) first"; exit 1; \
	fi

	@echo "handoff: copying $$(wc -l < $(HANDOFF)/files.txt) files into $(HANDOFF)"
	@while read source target; do cp $$source $(HANDOFF)/$$target || exit 1; done < $(HANDOFF)/files.txt
	@rm $(HANDOFF)/files.txt

	@echo "handoff: writing $(HANDOFF)/MANIFEST.txt"
	@{ \
		echo "# Bluefin-BGCAL hand-off views of release $(HANDOFF_RELEASE)"; \
		echo "# Generated by make handoff from commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
		for level in bgcal_lane bgcal; do \
			report=build/signoff/$${level}$(handoff_runs)/report.json; \
			verdict=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1])).get('verdict', 'none'))" $$report) \
				|| exit 1; \
			echo "# $$level: sign-off verdict $$verdict in $$report"; \
		done; \
		echo "# doc/handoff.rst describes each file; check the copies with: grep -v '^#' MANIFEST.txt | sha256sum -c"; \
		cd $(HANDOFF) && sha256sum derate.sdc bgcal_lane/* bgcal/*; \
	} > $(HANDOFF)/MANIFEST.txt.new
	@mv $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt
	@echo "handoff: views in $(HANDOFF)"

# Floorplan and scan targets of the placed layouts
check-floorplan: $(LANE)/8_detail_place.def $(TOP)/8_detail_place.def
	$(PYTHON) scripts/check_floorplan.py bgcal_lane $(LANE)/8_detail_place.def
	$(PYTHON) scripts/check_floorplan.py bgcal $(TOP)/8_detail_place.def

# The check must fail on the bad settings kept as a test case
check-floorplan-case: $(LANE)/8_detail_place.def
	@if $(PYTHON) scripts/check_floorplan.py bgcal_lane $< --settings tests/cases/floorplan_bad/bgcal_lane.tcl; \
	then echo "floorplan check passed a bad case"; exit 1; else echo "floorplan check failed the bad case, as it must"; fi

# Function checks of every configuration, four sign-off runs side by side:
# the bench, mutants and coverage of release 1.0, and the bench of each later
# release at both levels
ci_function_full := bgcal_lane bgcal
ci_function_bench := bgcal_lane_1_1 bgcal_1_1 bgcal_lane_g12 bgcal_g12 bgcal_lane_1_2 bgcal_1_2 \
	bgcal_lane_2_1 bgcal_2_1

.PHONY: ci-function $(addprefix ci-function-,$(ci_function_full) $(ci_function_bench))

$(addprefix ci-function-,$(ci_function_full)): ci_checks = lock,design,bench,mutants,coverage
$(addprefix ci-function-,$(ci_function_bench)): ci_checks = lock,design,bench
$(addprefix ci-function-,$(ci_function_full) $(ci_function_bench)):
	@signoff run signoff/$(@:ci-function-%=%).toml --only $(ci_checks) --out build/signoff/$(@:ci-function-%=%).function \
		> build/signoff/$(@:ci-function-%=%).function.log 2>&1; code=$$?; \
		grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' build/signoff/$(@:ci-function-%=%).function.log \
		| sed 's/^/$(@:ci-function-%=%): /'; \
		if [ $$code -ne 0 ]; then tail -40 build/signoff/$(@:ci-function-%=%).function.log; exit 1; fi

ci-function:
	@mkdir -p build/signoff
	$(MAKE) -j4 $(addprefix ci-function-,$(ci_function_full) $(ci_function_bench))

# Continuous integration: model and unit checks, the function checks of
# every configuration, the grade's bench patch on release 1.1 at 1.0 GHz, the
# lane through global placement with its equivalence check, early sign-off of
# release 1.0's placed levels (the top reads the placed lane's views there)
# and the floorplan check, and early sign-off of every later release
ci:
	$(PYTHON) -m pytest -q tests/model tests/scripts
	$(PYTHON) tests/dsp/check_units.py
	$(MAKE) release-1.1-sources kit-update g12-sources release-1.2-sources release-2.1-sources
	cd $(R11_SRC) && $(PYTHON) -m pytest -q tests/model
	cd $(G12_SRC) && $(PYTHON) -m pytest -q tests/model
	$(MAKE) ci-function
	$(MAKE) -f tools/bench.mk g12-bench-1ghz
	$(MAKE) lane-global-place lane-equiv
	$(MAKE) early LANE_VIEWS=$(LANE)/views
	$(MAKE) check-floorplan check-floorplan-case LANE_VIEWS=$(LANE)/views
	$(MAKE) ci-early

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

FORCE:

include kit.mk
include eco.mk
include release11.mk
include g12.mk
include mend.mk
include checks.mk
