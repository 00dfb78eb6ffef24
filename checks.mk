# Project checks beyond the sign-off command

LANE ?= build/lane
TOP ?= build/top
LANE_VIEWS ?= $(LANE)/views
PYTHON ?= python3
CHECKS ?= build/checks/$(CHECK_STAGE)
CHECK_THREADS ?= 4

# Layouts to check: placed, or routed together with the sign-off runs'
# netlists and parasitics
CHECK_STAGE ?= placed
CHECK_TIMEOUT ?= 1800

# The flow's last stage, whose DEF and netlist the routed checks read
CHECK_FINAL ?= 17_final

ifeq ($(CHECK_STAGE),routed)
CHECK_LANE_DEF ?= $(LANE)/$(CHECK_FINAL).def
CHECK_TOP_DEF ?= $(TOP)/$(CHECK_FINAL).def
CHECK_LANE_NETLIST ?= $(LANE)/$(CHECK_FINAL).v
CHECK_TOP_NETLIST ?= $(TOP)/$(CHECK_FINAL).v
# Flat timing reads each level's netlist and parasitics as its sign-off run wrote them
FLAT_LANE_NETLIST ?= build/signoff/bgcal_lane/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/bgcal/layout/final.v
FLAT_LANE_SPEF_DIR ?= build/signoff/bgcal_lane/parasitics
FLAT_TOP_SPEF_DIR ?= build/signoff/bgcal/parasitics
FLAT_TREE ?= 1
else ifeq ($(CHECK_STAGE),eco)
CHECK_LANE_DEF ?= build/lane_eco/final.def
CHECK_TOP_DEF ?= build/top_eco/final.def
CHECK_LANE_NETLIST ?= build/lane_eco/final.v
CHECK_TOP_NETLIST ?= build/top_eco/final.v
# Flat timing reads the ECO sign-off runs' netlists and scaled parasitics
FLAT_LANE_NETLIST ?= build/signoff/bgcal_lane_eco/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/bgcal_eco/layout/final.v
FLAT_LANE_SPEF_DIR ?= build/signoff/bgcal_lane_eco/parasitics
FLAT_TOP_SPEF_DIR ?= build/signoff/bgcal_eco/parasitics
FLAT_TREE ?= 1
SIGNOFF_LANE_REPORT ?= build/signoff/bgcal_lane_eco/report.json
SIGNOFF_TOP_REPORT ?= build/signoff/bgcal_eco/report.json
ECO_LANE_DEF ?= build/lane_eco/final.def
ECO_TOP_DEF ?= build/top_eco/final.def
ECO_LANE_LEF ?= build/lane_eco/views/bgcal_lane.lef
ECO_LANE_REPORT ?= build/signoff/bgcal_lane_eco/report.json
ECO_TOP_REPORT ?= build/signoff/bgcal_eco/report.json
ECO_START_LANE_DEF ?= $(LANE)/17_final.def
ECO_START_TOP_DEF ?= $(TOP)/17_final.def
ECO_START_LANE_REPORT ?= build/signoff/bgcal_lane/report.json
ECO_START_TOP_REPORT ?= build/signoff/bgcal/report.json
COUPLING_LANE_DEF ?= build/lane_eco/final.def
COUPLING_TOP_DEF ?= build/top_eco/final.def
COUPLING_LANE_NETLIST ?= build/lane_eco/final.v
COUPLING_TOP_NETLIST ?= build/top_eco/final.v
COUPLING_LANE_VIEWS ?= build/lane_eco/views
COUPLING_RULES ?= build/kit/rcx_patterns_eco.rules
CHECK_LANE_VIEWS ?= build/lane_eco/views
else ifeq ($(CHECK_STAGE),release_1_1)
CHECK_LANE_DEF ?= build/release_1_1/lane/final.def
CHECK_TOP_DEF ?= build/release_1_1/top/final.def
CHECK_LANE_NETLIST ?= build/release_1_1/lane/final.v
CHECK_TOP_NETLIST ?= build/release_1_1/top/final.v
# Flat timing reads the release 1.1 sign-off runs' netlists and scaled parasitics
FLAT_LANE_NETLIST ?= build/signoff/bgcal_lane_1_1/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/bgcal_1_1/layout/final.v
FLAT_LANE_SPEF_DIR ?= build/signoff/bgcal_lane_1_1/parasitics
FLAT_TOP_SPEF_DIR ?= build/signoff/bgcal_1_1/parasitics
FLAT_TREE ?= 1
SIGNOFF_LANE_REPORT ?= build/signoff/bgcal_lane_1_1/report.json
SIGNOFF_TOP_REPORT ?= build/signoff/bgcal_1_1/report.json
COUPLING_LANE_DEF ?= build/release_1_1/lane/final.def
COUPLING_TOP_DEF ?= build/release_1_1/top/final.def
COUPLING_LANE_NETLIST ?= build/release_1_1/lane/final.v
COUPLING_TOP_NETLIST ?= build/release_1_1/top/final.v
COUPLING_LANE_VIEWS ?= build/release_1_1/lane/views
COUPLING_RULES ?= build/kit/rcx_patterns_eco.rules
# The top's targets read release 1.1's lane abstract, which make release-1.1
# builds, rather than the placed lane's of release 1.0
CHECK_LANE_VIEWS ?= build/release_1_1/lane/views
# The four-state reset check of the RTL reads the patched copy
RESET_X_RTL ?= build/release_1_1/src/rtl/bgcal.f
else ifeq ($(CHECK_STAGE),g12)
# The 1.2 GHz grade: its routed layouts and sign-off runs, read with the
# grade's own settings, constraints, limits and figures
CHECK_G12 ?= build/g12
CHECK_SIGNOFF_LANE ?= build/signoff/bgcal_lane_g12
CHECK_SIGNOFF_TOP ?= build/signoff/bgcal_g12
CHECK_LANE_DEF ?= $(CHECK_G12)/lane/$(CHECK_FINAL).def
CHECK_TOP_DEF ?= $(CHECK_G12)/top/$(CHECK_FINAL).def
CHECK_LANE_NETLIST ?= $(CHECK_G12)/lane/$(CHECK_FINAL).v
CHECK_TOP_NETLIST ?= $(CHECK_G12)/top/$(CHECK_FINAL).v
CHECK_LANE_VIEWS ?= $(CHECK_G12)/lane/routed_views
CHECK_LANE_CONFIG ?= bgcal_lane_g12
CHECK_TOP_CONFIG ?= bgcal_g12
CHECK_PERIOD ?= 0.833
FLAT_LANE_NETLIST ?= $(CHECK_SIGNOFF_LANE)/layout/final.v
FLAT_TOP_NETLIST ?= $(CHECK_SIGNOFF_TOP)/layout/final.v
FLAT_LANE_SPEF_DIR ?= $(CHECK_SIGNOFF_LANE)/parasitics
FLAT_TOP_SPEF_DIR ?= $(CHECK_SIGNOFF_TOP)/parasitics
FLAT_TREE ?= 1
SIGNOFF_LANE_REPORT ?= $(CHECK_SIGNOFF_LANE)/report.json
SIGNOFF_TOP_REPORT ?= $(CHECK_SIGNOFF_TOP)/report.json
COUPLING_LANE_DEF ?= $(CHECK_LANE_DEF)
COUPLING_TOP_DEF ?= $(CHECK_TOP_DEF)
COUPLING_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
COUPLING_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
COUPLING_LANE_VIEWS ?= $(CHECK_LANE_VIEWS)
COUPLING_RULES ?= build/kit/rcx_patterns_eco.rules
# Targets of the grade, the specification's. The grade is built on the kit
# update already, so the SLVT aim that left room for the update is its limit.
TARGET_OPTIONS ?= --slvt-limit 32 --slvt-aim 32 --hold-limit 8 --utilization 53 --utilization-tolerance 3 \
	--channel-limit 12
IR_OPTIONS ?= --limit 3 --period $(CHECK_PERIOD) --lane-power
# The accumulator read into the update, the grade's expected limiter, timed on
# its own. The recipes that read these patterns turn off the shell's globbing.
MEMORY_PATH_OPTIONS ?= --path accumulator_read u_acc_bank_b.u_macro/rd_out* u_update.*
TARGETS_CASE_LANE_DEF ?= $(CHECK_G12)/lane/8_detail_place.def
TARGETS_CASE_TOP_DEF ?= $(CHECK_G12)/top/8_detail_place.def
# The four-state reset check reads the grade's sources, models and benches
CHECK_SOURCES ?= $(CHECK_G12)/src/
RESET_X_DIR ?= $(CHECKS)/reset_x
RESET_X_RTL ?= $(CHECK_G12)/src/rtl/bgcal.f
RESET_X_SIM ?= -f $(CHECK_G12)/src/sim/sim.f
RESET_X_TESTS ?= $(CHECK_G12)/src/tests/reset_x
else ifeq ($(CHECK_STAGE),release_1_2)
# Release 1.2: release 1.1's lane and the mended top, read with release
# 1.1's settings
CHECK_LANE_DEF ?= build/release_1_1/lane/final.def
CHECK_TOP_DEF ?= build/release_1_2/top/final.def
CHECK_LANE_NETLIST ?= build/release_1_1/lane/final.v
CHECK_TOP_NETLIST ?= build/release_1_2/top/final.v
FLAT_LANE_NETLIST ?= build/signoff/bgcal_lane_1_2/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/bgcal_1_2/layout/final.v
FLAT_LANE_SPEF_DIR ?= build/signoff/bgcal_lane_1_2/parasitics
FLAT_TOP_SPEF_DIR ?= build/signoff/bgcal_1_2/parasitics
FLAT_TREE ?= 1
SIGNOFF_LANE_REPORT ?= build/signoff/bgcal_lane_1_2/report.json
SIGNOFF_TOP_REPORT ?= build/signoff/bgcal_1_2/report.json
COUPLING_LANE_DEF ?= $(CHECK_LANE_DEF)
COUPLING_TOP_DEF ?= $(CHECK_TOP_DEF)
COUPLING_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
COUPLING_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
COUPLING_LANE_VIEWS ?= build/release_1_1/lane/views
COUPLING_RULES ?= build/kit/rcx_patterns_eco.rules
CHECK_LANE_VIEWS ?= build/release_1_1/lane/views
RESET_X_RTL ?= build/release_1_2/src/rtl/bgcal.f
# The ECO's conditions, release 1.1's layouts against release 1.2's
ECO11_LANE ?= build/release_1_1/lane
ECO11_TOP ?= build/release_1_2/top
ECO11_LANE_REPORT ?= build/signoff/bgcal_lane_1_2/report.json
ECO11_TOP_REPORT ?= build/signoff/bgcal_1_2/report.json
ECO11_START_LANE_DEF ?= build/release_1_1/lane/final.def
ECO11_START_TOP_DEF ?= build/release_1_1/top/final.def
ECO11_START_LANE_NETLIST ?= build/release_1_1/lane/final.v
ECO11_START_LANE_LEF ?= build/release_1_1/lane/views/bgcal_lane.lef
# The start's latencies come from the bench of release 1.1's configurations,
# as make ci-function runs it
ECO11_START_LANE_REPORT ?= build/signoff/bgcal_lane_1_1.function/report.json
ECO11_START_TOP_REPORT ?= build/signoff/bgcal_1_1.function/report.json
ECO11_CHECKS ?= $(CHECKS)/eco_1_2
else ifeq ($(CHECK_STAGE),release_2_1)
# Release 2.1: release 2.0's lane and the mended top, read with the grade's
# own settings, constraints, limits and figures
CHECK_G12 ?= build/g12
CHECK_SIGNOFF_LANE ?= build/signoff/bgcal_lane_2_1
CHECK_SIGNOFF_TOP ?= build/signoff/bgcal_2_1
CHECK_LANE_DEF ?= $(CHECK_G12)/lane/$(CHECK_FINAL).def
CHECK_TOP_DEF ?= build/release_2_1/top/final.def
CHECK_LANE_NETLIST ?= $(CHECK_G12)/lane/$(CHECK_FINAL).v
CHECK_TOP_NETLIST ?= build/release_2_1/top/final.v
CHECK_LANE_VIEWS ?= $(CHECK_G12)/lane/routed_views
CHECK_LANE_CONFIG ?= bgcal_lane_g12
CHECK_TOP_CONFIG ?= bgcal_g12
CHECK_PERIOD ?= 0.833
FLAT_LANE_NETLIST ?= $(CHECK_SIGNOFF_LANE)/layout/final.v
FLAT_TOP_NETLIST ?= $(CHECK_SIGNOFF_TOP)/layout/final.v
FLAT_LANE_SPEF_DIR ?= $(CHECK_SIGNOFF_LANE)/parasitics
FLAT_TOP_SPEF_DIR ?= $(CHECK_SIGNOFF_TOP)/parasitics
FLAT_TREE ?= 1
SIGNOFF_LANE_REPORT ?= $(CHECK_SIGNOFF_LANE)/report.json
SIGNOFF_TOP_REPORT ?= $(CHECK_SIGNOFF_TOP)/report.json
COUPLING_LANE_DEF ?= $(CHECK_LANE_DEF)
COUPLING_TOP_DEF ?= $(CHECK_TOP_DEF)
COUPLING_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
COUPLING_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
COUPLING_LANE_VIEWS ?= $(CHECK_LANE_VIEWS)
COUPLING_RULES ?= build/kit/rcx_patterns_eco.rules
TARGET_OPTIONS ?= --slvt-limit 32 --slvt-aim 32 --hold-limit 8 --utilization 53 --utilization-tolerance 3 \
	--channel-limit 12
IR_OPTIONS ?= --limit 3 --period $(CHECK_PERIOD) --lane-power
MEMORY_PATH_OPTIONS ?= --path accumulator_read u_acc_bank_b.u_macro/rd_out* u_update.*
TARGETS_CASE_LANE_DEF ?= $(CHECK_G12)/lane/8_detail_place.def
TARGETS_CASE_TOP_DEF ?= $(CHECK_G12)/top/8_detail_place.def
CHECK_SOURCES ?= build/release_2_1/src/
RESET_X_DIR ?= $(CHECKS)/reset_x
RESET_X_RTL ?= build/release_2_1/src/rtl/bgcal.f
RESET_X_SIM ?= -f build/release_2_1/src/sim/sim.f
RESET_X_TESTS ?= build/release_2_1/src/tests/reset_x
# The ECO's conditions, release 2.0's layouts against release 2.1's
ECO11_LANE_DEF ?= $(CHECK_LANE_DEF)
ECO11_TOP_DEF ?= $(CHECK_TOP_DEF)
ECO11_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
ECO11_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
ECO11_LANE_LEF ?= $(CHECK_LANE_VIEWS)/bgcal_lane.lef
ECO11_LANE_REPORT ?= $(SIGNOFF_LANE_REPORT)
ECO11_TOP_REPORT ?= $(SIGNOFF_TOP_REPORT)
ECO11_START_LANE_DEF ?= $(CHECK_LANE_DEF)
ECO11_START_TOP_DEF ?= $(CHECK_G12)/top/$(CHECK_FINAL).def
ECO11_START_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
ECO11_START_LANE_LEF ?= $(CHECK_LANE_VIEWS)/bgcal_lane.lef
ECO11_START_LANE_REPORT ?= build/signoff/bgcal_lane_g12.function/report.json
ECO11_START_TOP_REPORT ?= build/signoff/bgcal_g12.function/report.json
ECO11_CHECKS ?= $(CHECKS)/eco_2_1
else ifeq ($(CHECK_STAGE),placed)
CHECK_LANE_DEF ?= $(LANE)/8_detail_place.def
CHECK_TOP_DEF ?= $(TOP)/8_detail_place.def
CHECK_LANE_NETLIST ?= $(CHECKS)/netlist/bgcal_lane.v
CHECK_TOP_NETLIST ?= $(CHECKS)/netlist/bgcal.v
FLAT_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
FLAT_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
FLAT_LANE_SPEF_DIR ?=
FLAT_TOP_SPEF_DIR ?=
FLAT_TREE ?= 0
else
$(error CHECK_STAGE is $(CHECK_STAGE), not placed, routed, eco, release_1_1, g12, release_1_2 or release_2_1)
endif
SIGNOFF_LANE_REPORT ?= build/signoff/bgcal_lane/report.json
SIGNOFF_TOP_REPORT ?= build/signoff/bgcal/report.json

# A grade's own settings, constraints, limits and figures. Left empty, each
# check reads the releases' own.
CHECK_LANE_CONFIG ?=
CHECK_TOP_CONFIG ?=
CHECK_LANE_VIEWS ?=
CHECK_PERIOD ?=
CHECK_SOURCES ?=
TARGET_OPTIONS ?=
IR_OPTIONS ?=
MEMORY_PATH_OPTIONS ?=
FLAT_SDC_DIR ?= $(if $(CHECK_TOP_CONFIG),constraints/$(CHECK_TOP_CONFIG))
MEMORY_SDC_DIR ?= $(if $(CHECK_LANE_CONFIG),constraints/$(CHECK_LANE_CONFIG))
target_options = $(TARGET_OPTIONS) $(if $(CHECK_$(1)_CONFIG),--config $(CHECK_$(1)_CONFIG)) \
	$(if $(and $(filter TOP,$(1)),$(CHECK_LANE_VIEWS)),--lane-views $(CHECK_LANE_VIEWS))

include tools/reset_x.mk

.PHONY: checks checks-cases check-netlists check-scan-shift check-scan-shift-case check-reset-x-netlist \
	check-reset-x-case check-targets check-targets-case check-ir check-ir-case check-flat-timing \
	check-flat-timing-case

checks: check-scan-shift check-reset-x check-reset-x-netlist check-targets check-flat-timing \
	$(if $(filter routed eco release_1_1 g12 release_1_2 release_2_1,$(CHECK_STAGE)),check-ir check-memory-corners \
	check-coupling) $(if $(filter eco,$(CHECK_STAGE)),check-eco) \
	$(if $(filter release_1_1 release_1_2 release_2_1,$(CHECK_STAGE)),check-eco-1-1)
checks-cases: check-scan-shift-case check-reset-x-case check-targets-case check-ir-case check-flat-timing-case check-eco-case check-eco-1-1-case check-memory-corners-case check-coupling-case

# Netlists of the placed levels, written from their DEF
$(CHECKS)/netlist/bgcal_lane.v: $(LANE)/8_detail_place.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	LEVEL=bgcal_lane DEF_FILE=$< NETLIST=$@ openroad -exit -no_splash -threads $(CHECK_THREADS) \
		scripts/write_netlist.tcl > $(@D)/bgcal_lane.log 2>&1 || { tail -5 $(@D)/bgcal_lane.log; exit 1; }

$(CHECKS)/netlist/bgcal.v: $(TOP)/8_detail_place.def $(LANE_VIEWS)/bgcal_lane.lef scripts/write_netlist.tcl
	@mkdir -p $(@D)
	LEVEL=bgcal DEF_FILE=$< NETLIST=$@ LANE_VIEW_DIR=$(LANE_VIEWS) openroad -exit -no_splash -threads $(CHECK_THREADS) \
		scripts/write_netlist.tcl > $(@D)/bgcal.log 2>&1 || { tail -5 $(@D)/bgcal.log; exit 1; }

check-netlists: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

# Scan shift through every chain, lane and top
check-scan-shift: check-netlists
	$(PYTHON) scripts/scan_shift.py bgcal_lane $(CHECK_LANE_NETLIST) --work $(CHECKS)/scan_shift/bgcal_lane \
		--threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)
	$(PYTHON) scripts/scan_shift.py bgcal $(CHECK_TOP_NETLIST) --lane-netlist $(CHECK_LANE_NETLIST) \
		--work $(CHECKS)/scan_shift/bgcal --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

# The scan check must fail on a lane netlist with one flop's scan enable tied low
check-scan-shift-case: check-netlists
	@mkdir -p $(CHECKS)/scan_shift_bad
	$(PYTHON) tests/cases/scan_shift_bad/make_bad.py $(CHECK_LANE_NETLIST) $(CHECKS)/scan_shift_bad/bgcal_lane.v
	@if $(PYTHON) scripts/scan_shift.py bgcal_lane $(CHECKS)/scan_shift_bad/bgcal_lane.v \
		--work $(CHECKS)/scan_shift_bad/sim --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT); \
	then echo "scan shift passed a bad case"; exit 1; else echo "scan shift failed the bad case, as it must"; fi

# Four-state reset check on the netlists, with the kit's cells from Liberty
$(CHECKS)/reset_x_netlist/netlist.f: check-netlists scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $(@D)/cells.v
	printf '%s\n' $(CHECK_SOURCES)rtl/bgcal_pkg.sv $(@D)/cells.v $(CHECK_SOURCES)sim/ICGx1_ASAP7_75t_R.sv \
		$(CHECK_SOURCES)sim/fakeram_256x64.sv $(CHECK_SOURCES)sim/fakeregfile_128x64.sv $(CHECK_LANE_NETLIST) \
		$(CHECK_TOP_NETLIST) > $@

check-reset-x-netlist: $(CHECKS)/reset_x_netlist/netlist.f
	$(MAKE) -f tools/reset_x.mk check-reset-x RESET_X_RTL=$< RESET_X_SIM= RESET_X_TESTS=$(RESET_X_TESTS) \
		RESET_X_DIR=$(CHECKS)/reset_x_netlist

# The reset check must fail on RTL whose clear_done has no reset, a copy of
# the stage's sources
check-reset-x-case:
	bash tests/cases/reset_x_bad/make_bad.sh $(CHECKS)/reset_x_bad $(or $(CHECK_SOURCES:%/=%),.)
	@if $(MAKE) -f tools/reset_x.mk check-reset-x RESET_X_RTL=$(CHECKS)/reset_x_bad/bgcal.f \
		'RESET_X_SIM=$(RESET_X_SIM)' RESET_X_TESTS=$(RESET_X_TESTS) RESET_X_DIR=$(CHECKS)/reset_x_bad/sim; \
	then echo "reset check passed a bad case"; exit 1; else echo "reset check failed the bad case, as it must"; fi

# Layout targets of both levels
check-targets: $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)
	$(PYTHON) scripts/check_targets.py bgcal_lane $(CHECK_LANE_DEF) --stage $(if $(filter placed,$(CHECK_STAGE)),placed,routed) \
		$(call target_options,LANE)
	$(PYTHON) scripts/check_targets.py bgcal $(CHECK_TOP_DEF) --stage $(if $(filter placed,$(CHECK_STAGE)),placed,routed) \
		$(call target_options,TOP)

# The target check must fail on each level's bad copy: SLVT cells, renamed
# hold buffers and a wire above the top layer, with widened channels at the
# top and half the core in the lane. A grade's check must also fail on a
# settings and limits name that does not exist, rather than read another's.
TARGETS_CASE_LANE_DEF ?= $(LANE)/8_detail_place.def
TARGETS_CASE_TOP_DEF ?= $(TOP)/8_detail_place.def
check-targets-case: $(TARGETS_CASE_LANE_DEF) $(TARGETS_CASE_TOP_DEF)
	@mkdir -p $(CHECKS)/targets_bad
	@status=0; \
	for level in bgcal_lane:$(TARGETS_CASE_LANE_DEF) bgcal:$(TARGETS_CASE_TOP_DEF); do \
	  name=$${level%%:*}; layout=$${level#*:}; \
	  if [ $$name = bgcal ]; then options="$(call target_options,TOP)"; else options="$(call target_options,LANE)"; fi; \
	  $(PYTHON) tests/cases/targets_bad/make_bad.py $$layout $(CHECKS)/targets_bad/$$name.def || exit 1; \
	  if $(PYTHON) scripts/check_targets.py $$name $(CHECKS)/targets_bad/$$name.def --stage routed $$options; \
	  then echo "target check passed the bad $$name"; status=1; \
	  else echo "target check failed the bad $$name, as it must"; fi; \
	done; \
	if [ -n "$(CHECK_LANE_CONFIG)" ]; then \
	  $(PYTHON) scripts/check_targets.py bgcal_lane $(TARGETS_CASE_LANE_DEF) --config $(CHECK_LANE_CONFIG)_missing \
	    > $(CHECKS)/targets_bad/missing_config.log 2>&1; code=$$?; tail -2 $(CHECKS)/targets_bad/missing_config.log; \
	  if [ $$code -ne 0 ] && grep -q "FAIL: missing flow/settings/$(CHECK_LANE_CONFIG)_missing.tcl" \
	    $(CHECKS)/targets_bad/missing_config.log; \
	  then echo "target check failed a settings name that does not exist, as it must"; \
	  else echo "target check did not fail a settings name that does not exist"; status=1; fi; \
	fi; exit $$status

# Static IR drop of both levels together, from their sign-off runs
check-ir:
	$(PYTHON) scripts/ir_combined.py $(SIGNOFF_LANE_REPORT) $(SIGNOFF_TOP_REPORT) $(IR_OPTIONS)

# The IR check must fail on drops that add up to more than the limit. With the
# grade's options it must also fail on grade levels whose drops add up to
# more than the limit, on a lane whose power was taken at 1.0 GHz, and on a
# top whose power leaves out the lanes' own, each for its reason.
ir_case = tests/cases/ir_combined_bad
check-ir-case:
	@mkdir -p $(CHECKS)
	@status=0; \
	if $(PYTHON) scripts/ir_combined.py $(ir_case)/bgcal_lane.json $(ir_case)/bgcal.json; \
	then echo "IR check passed a bad case"; status=1; else echo "IR check failed the bad case, as it must"; fi; \
	for case in grade_over:grade_lane:grade_top:"at most 3.0%" \
	    grade_release_lane:release_lane:grade_top:"not at 0.833 ns" \
	    grade_no_lanes:grade_lane:grade_top_no_lanes:"does not count the lanes"; do \
	  name=$${case%%:*}; rest=$${case#*:}; lane=$${rest%%:*}; rest=$${rest#*:}; top=$${rest%%:*}; sign=$${rest#*:}; \
	  $(PYTHON) scripts/ir_combined.py $(ir_case)/$$lane.json $(ir_case)/$$top.json --limit 3 --period 0.833 --lane-power \
	    > $(CHECKS)/ir_$$name.log 2>&1; code=$$?; cat $(CHECKS)/ir_$$name.log; \
	  if [ $$code -ne 0 ] && grep -q "FAIL.*$$sign" $(CHECKS)/ir_$$name.log; \
	  then echo "IR check failed the $$name case, as it must"; \
	  else echo "IR check did not fail the $$name case for its reason"; status=1; fi; \
	done; exit $$status

# Flat timing across the hierarchy: setup at SS and hold at FF, both modes,
# the four sessions side by side on one thread each
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(FLAT_TOP_NETLIST) FLAT_LANE=$(FLAT_LANE_NETLIST) \
	FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEF_DIR),$(FLAT_TOP_SPEF_DIR)/$(2).spef) \
	FLAT_LANE_SPEF=$(if $(FLAT_LANE_SPEF_DIR),$(FLAT_LANE_SPEF_DIR)/$(2).spef) \
	FLAT_TREE=$(FLAT_TREE) FLAT_OUT=$(3) FLAT_EXTRA_SDC=$(4) FLAT_SDC_DIR=$(or $(6),$(FLAT_SDC_DIR)) \
	FLAT_PERIOD=$(or $(7),$(CHECK_PERIOD)) timeout $(CHECK_TIMEOUT) sta -no_init -exit -threads $(5) scripts/flat_timing.tcl \
	> $(3)/$(1)_$(2).log 2>&1; code=$$?; grep -E '^(flat:|[0-9]+ passed|Error)' $(3)/$(1)_$(2).log; exit $$code

check-flat-timing: $(if $(filter placed,$(CHECK_STAGE)),check-netlists)
	@mkdir -p $(CHECKS)/flat_timing
	@echo "flat: func and shift, setup at SS and hold at FF, four sessions"; \
	runs=""; \
	for mode in func shift; do for corner in SS FF; do \
	  ( $(call flat_run,$${mode},$${corner},$(CHECKS)/flat_timing,,1) ) > $(CHECKS)/flat_timing/$${mode}_$${corner}.out 2>&1 & \
	  runs="$$runs $$!:$${mode}_$${corner}"; \
	done; done; \
	status=0; \
	for run in $$runs; do \
	  wait $${run%%:*} || status=1; cat $(CHECKS)/flat_timing/$${run#*:}.out; \
	done; exit $$status

# Flat timing must fail each bad case for its reason: setup out of the lanes
# with an extra load on a lane output, registers without a clock in the
# shift mode with the clock gates' test enables held at 1, and constraints
# whose sclk period is not the one given: the releases' constraints held to
# the 1.2 GHz grade's period. The three sessions run side by side on one
# thread each.
flat_case = $(CHECKS)/flat_timing_bad
FLAT_CASE_SDC_DIR ?= constraints/bgcal
FLAT_CASE_PERIOD ?= 0.833
check-flat-timing-case: $(if $(filter placed,$(CHECK_STAGE)),check-netlists)
	@mkdir -p $(flat_case) $(flat_case)/period
	@echo "flat: three bad cases, func setup at SS, shift hold at FF and func setup at SS"; \
	( $(call flat_run,func,SS,$(flat_case),tests/cases/flat_timing_bad/lane_output_load.sdc,1) ) \
	  > $(flat_case)/lane_output_load.out 2>&1 & load=$$!; \
	( $(call flat_run,shift,FF,$(flat_case),tests/cases/flat_timing_bad/clock_gate_test_enable.sdc,1) ) \
	  > $(flat_case)/clock_gate_test_enable.out 2>&1 & gate=$$!; \
	( $(call flat_run,func,SS,$(flat_case)/period,,1,$(FLAT_CASE_SDC_DIR),$(FLAT_CASE_PERIOD)) ) \
	  > $(flat_case)/period.out 2>&1 & period=$$!; \
	status=0; \
	wait $$load; code=$$?; cat $(flat_case)/lane_output_load.out; \
	if [ $$code -ne 0 ] && grep -q "FAIL: setup out of the lanes" $(flat_case)/lane_output_load.out; \
	then echo "flat timing failed the extra load on a lane output, as it must"; \
	else echo "flat timing did not fail the extra load on a lane output"; status=1; fi; \
	wait $$gate; code=$$?; cat $(flat_case)/clock_gate_test_enable.out; \
	if [ $$code -ne 0 ] && grep -q "registers have no clock arrival" $(flat_case)/clock_gate_test_enable.out; \
	then echo "flat timing failed the clock gates' test enables held at 1, as it must"; \
	else echo "flat timing did not fail the clock gates' test enables held at 1"; status=1; fi; \
	wait $$period; code=$$?; cat $(flat_case)/period.out; \
	if [ $$code -ne 0 ] && grep -q "not at the given $(FLAT_CASE_PERIOD) ns" $(flat_case)/period.out; \
	then echo "flat timing failed constraints of another sclk period, as it must"; \
	else echo "flat timing did not fail constraints of another sclk period"; status=1; fi; \
	exit $$status


# Kit-update ECO conditions, start layouts against the ECO'd ones
ECO_START_LANE_DEF ?= $(LANE)/$(CHECK_FINAL).def
ECO_START_TOP_DEF ?= $(TOP)/$(CHECK_FINAL).def
ECO_START_LANE_LEF ?= $(LANE)/routed_views/bgcal_lane.lef
ECO_START_LANE_REPORT ?= $(SIGNOFF_LANE_REPORT)
ECO_START_TOP_REPORT ?= $(SIGNOFF_TOP_REPORT)
ECO_LANE_DEF ?=
ECO_TOP_DEF ?=
ECO_LANE_LEF ?=
ECO_LANE_REPORT ?=
ECO_TOP_REPORT ?=
ECO_BANNED ?= build/kit/banned_cells.txt
ECO_CELL_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef \
	SL_1x_220121a.lef)
ECO_RECORDED ?= runs/signoff.csv
ECO_CHECKS ?= $(CHECKS)/eco
ECO_CASE = tests/cases/eco_conditions_bad
eco_check = $(PYTHON) scripts/eco_conditions.py
eco_required = $(foreach name,ECO_LANE_DEF ECO_TOP_DEF ECO_LANE_LEF ECO_LANE_REPORT ECO_TOP_REPORT,\
	$(if $($(name)),,$(error $(name) is not set; give the ECO'd layouts, abstract and sign-off reports)))

.PHONY: check-eco check-eco-case

# Every condition runs, and the target fails if any of them misses
check-eco:
	@: $(eco_required)
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	$(eco_check) banned --banned $(ECO_BANNED) $(addprefix --cell-lef ,$(ECO_CELL_LEFS)) \
	  --lane-def $(ECO_LANE_DEF) --top-def $(ECO_TOP_DEF) --json $(ECO_CHECKS)/banned.json || status=1; \
	$(eco_check) changes --banned $(ECO_BANNED) --start $(ECO_START_LANE_DEF) --eco $(ECO_LANE_DEF) \
	  --json $(ECO_CHECKS)/changes_bgcal_lane.json || status=1; \
	$(eco_check) changes --banned $(ECO_BANNED) --start $(ECO_START_TOP_DEF) --eco $(ECO_TOP_DEF) \
	  --json $(ECO_CHECKS)/changes_bgcal.json || status=1; \
	$(eco_check) placement --start-lane-def $(ECO_START_LANE_DEF) --eco-lane-def $(ECO_LANE_DEF) \
	  --start-top-def $(ECO_START_TOP_DEF) --eco-top-def $(ECO_TOP_DEF) \
	  --start-lef $(ECO_START_LANE_LEF) --eco-lef $(ECO_LANE_LEF) --json $(ECO_CHECKS)/placement.json || status=1; \
	$(eco_check) latency --start $(ECO_START_LANE_REPORT) --eco $(ECO_LANE_REPORT) --recorded $(ECO_RECORDED) \
	  --json $(ECO_CHECKS)/latency_bgcal_lane.json || status=1; \
	$(eco_check) latency --start $(ECO_START_TOP_REPORT) --eco $(ECO_TOP_REPORT) --recorded $(ECO_RECORDED) \
	  --json $(ECO_CHECKS)/latency_bgcal.json || status=1; \
	exit $$status

# Each check must miss on its bad case (exit 1, not a read error), and the
# changes, placement and latency checks must pass on the start against itself
check-eco-case: $(ECO_START_LANE_DEF) $(ECO_START_TOP_DEF) $(ECO_START_LANE_LEF)
	@mkdir -p $(ECO_CHECKS)/bad
	$(PYTHON) $(ECO_CASE)/make_bad.py --lane-def $(ECO_START_LANE_DEF) --top-def $(ECO_START_TOP_DEF) \
	  --lane-lef $(ECO_START_LANE_LEF) --banned $(ECO_BANNED) --out $(ECO_CHECKS)/bad
	@status=0; bad=$(ECO_CHECKS)/bad; \
	expect() { want=$$1; name=$$2; shift 2; "$$@"; code=$$?; \
	  if [ $$code -eq $$want ]; then echo "eco $$name: exit $$code, as it must"; \
	  else echo "eco $$name: exit $$code, not $$want"; status=1; fi; }; \
	expect 1 "banned, bad case" $(eco_check) banned --banned $(ECO_BANNED) \
	  --lane-def $$bad/banned_lane.def --top-def $$bad/banned_top.def --json $$bad/banned.json; \
	expect 1 "changes, bad case" $(eco_check) changes --banned $(ECO_BANNED) \
	  --start $$bad/changes_start.def --eco $$bad/changes_eco.def --json $$bad/changes.json; \
	expect 1 "placement, bad case" $(eco_check) placement --start-lane-def $(ECO_START_LANE_DEF) \
	  --eco-lane-def $$bad/placement_lane.def --start-top-def $(ECO_START_TOP_DEF) --eco-top-def $$bad/placement_top.def \
	  --start-lef $(ECO_START_LANE_LEF) --eco-lef $$bad/placement_lane.lef --json $$bad/placement.json; \
	expect 1 "latency, bad case" $(eco_check) latency --start $(ECO_CASE)/bench_start.json \
	  --eco $(ECO_CASE)/bench_eco.json --json $$bad/latency.json; \
	expect 0 "changes, start against itself" $(eco_check) changes --banned $(ECO_BANNED) \
	  --start $(ECO_START_LANE_DEF) --eco $(ECO_START_LANE_DEF) --json $$bad/changes_self.json; \
	expect 0 "placement, start against itself" $(eco_check) placement --start-lane-def $(ECO_START_LANE_DEF) \
	  --eco-lane-def $(ECO_START_LANE_DEF) --start-top-def $(ECO_START_TOP_DEF) --eco-top-def $(ECO_START_TOP_DEF) \
	  --start-lef $(ECO_START_LANE_LEF) --eco-lef $(ECO_START_LANE_LEF) --json $$bad/placement_self.json; \
	expect 0 "latency, start against itself" $(eco_check) latency --start $(ECO_CASE)/bench_start.json \
	  --eco $(ECO_CASE)/bench_start.json --json $$bad/latency_self.json; \
	exit $$status

# Release 1.1 functional ECO conditions, the released 1.0 layouts of the kit
# update against the ECO'd ones. Point ECO11_LANE and ECO11_TOP at the 1.0
# folders (and the reports at their sign-off) to run them on 1.0 itself.
ECO11_LANE ?= build/release_1_1/lane
ECO11_TOP ?= build/release_1_1/top
ECO11_LANE_DEF ?= $(ECO11_LANE)/final.def
ECO11_TOP_DEF ?= $(ECO11_TOP)/final.def
ECO11_LANE_NETLIST ?= $(ECO11_LANE)/final.v
ECO11_TOP_NETLIST ?= $(ECO11_TOP)/final.v
ECO11_LANE_LEF ?= $(ECO11_LANE)/views/bgcal_lane.lef
ECO11_LANE_REPORT ?= build/signoff/bgcal_lane_1_1/report.json
ECO11_TOP_REPORT ?= build/signoff/bgcal_1_1/report.json
ECO11_START_LANE_DEF ?= build/lane_eco/final.def
ECO11_START_TOP_DEF ?= build/top_eco/final.def
ECO11_START_LANE_NETLIST ?= build/lane_eco/final.v
ECO11_START_LANE_LEF ?= build/lane_eco/views/bgcal_lane.lef
ECO11_START_LANE_REPORT ?= build/signoff/bgcal_lane_eco/report.json
ECO11_START_TOP_REPORT ?= build/signoff/bgcal_eco/report.json
ECO11_CHANGE_LIMIT ?= 1
ECO11_LATENCY ?= 16
ECO11_UPDATE_LATENCY ?= 8
ECO11_CHECKS ?= $(CHECKS)/eco_1_1
ECO11_CASE = tests/cases/eco_1_1_bad
eco11_shift = $(PYTHON) scripts/scan_shift.py --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

.PHONY: check-eco-1-1 check-eco-1-1-case

# Every condition runs, and the target fails if any of them misses
check-eco-1-1:
	@mkdir -p $(ECO11_CHECKS)
	@status=0; out=$(ECO11_CHECKS); \
	$(eco_check) banned --banned $(ECO_BANNED) $(addprefix --cell-lef ,$(ECO_CELL_LEFS)) \
	  --lane-def $(ECO11_LANE_DEF) --top-def $(ECO11_TOP_DEF) --json $$out/banned.json || status=1; \
	$(eco_check) all-changes --start $(ECO11_START_LANE_DEF) --eco $(ECO11_LANE_DEF) --limit $(ECO11_CHANGE_LIMIT) \
	  --json $$out/changes_bgcal_lane.json || status=1; \
	$(eco_check) all-changes --start $(ECO11_START_TOP_DEF) --eco $(ECO11_TOP_DEF) --limit $(ECO11_CHANGE_LIMIT) \
	  --json $$out/changes_bgcal.json || status=1; \
	$(eco_check) placement --start-lane-def $(ECO11_START_LANE_DEF) --eco-lane-def $(ECO11_LANE_DEF) \
	  --start-top-def $(ECO11_START_TOP_DEF) --eco-top-def $(ECO11_TOP_DEF) \
	  --start-lef $(ECO11_START_LANE_LEF) --eco-lef $(ECO11_LANE_LEF) --json $$out/placement.json || status=1; \
	$(eco_check) scan --level bgcal_lane --def $(ECO11_LANE_DEF) --json $$out/scan_bgcal_lane.json || status=1; \
	$(eco_check) scan --level bgcal --def $(ECO11_TOP_DEF) --block-lef $(ECO11_LANE_LEF) \
	  --json $$out/scan_bgcal.json || status=1; \
	$(eco11_shift) bgcal_lane $(ECO11_LANE_NETLIST) --work $$out/scan_shift/bgcal_lane || status=1; \
	$(eco11_shift) bgcal $(ECO11_TOP_NETLIST) --lane-netlist $(ECO11_LANE_NETLIST) \
	  --work $$out/scan_shift/bgcal || status=1; \
	$(eco_check) latency --start $(ECO11_START_LANE_REPORT) --eco $(ECO11_LANE_REPORT) --latency $(ECO11_LATENCY) \
	  --update-latency $(ECO11_UPDATE_LATENCY) --recorded $(ECO_RECORDED) --json $$out/latency_bgcal_lane.json || status=1; \
	$(eco_check) latency --start $(ECO11_START_TOP_REPORT) --eco $(ECO11_TOP_REPORT) --latency $(ECO11_LATENCY) \
	  --update-latency $(ECO11_UPDATE_LATENCY) --recorded $(ECO_RECORDED) --json $$out/latency_bgcal.json || status=1; \
	exit $$status

# Each check must miss on its bad case with exit 1, since 2 is an unread
# input, and the change count must pass at exactly 1%
check-eco-1-1-case:
	@mkdir -p $(ECO11_CHECKS)/bad
	$(PYTHON) $(ECO11_CASE)/make_bad.py --lane-def $(ECO11_START_LANE_DEF) --top-def $(ECO11_START_TOP_DEF) \
	  --lane-netlist $(ECO11_START_LANE_NETLIST) --banned $(ECO_BANNED) --out $(ECO11_CHECKS)/bad
	@status=0; bad=$(ECO11_CHECKS)/bad; \
	expect() { want=$$1; name=$$2; shift 2; "$$@"; code=$$?; \
	  if [ $$code -eq $$want ]; then echo "eco 1.1 $$name: exit $$code, as it must"; \
	  else echo "eco 1.1 $$name: exit $$code, not $$want"; status=1; fi; }; \
	expect 1 "banned, bad case" $(eco_check) banned --banned $(ECO_BANNED) \
	  --lane-def $$bad/banned_lane.def --top-def $$bad/banned_top.def --json $$bad/banned.json; \
	expect 0 "changes, 1% exactly" $(eco_check) all-changes --start $(ECO11_START_LANE_DEF) \
	  --eco $$bad/changes_under.def --limit $(ECO11_CHANGE_LIMIT) --json $$bad/changes_under.json; \
	expect 1 "changes, bad case" $(eco_check) all-changes --start $(ECO11_START_LANE_DEF) \
	  --eco $$bad/changes_over.def --limit $(ECO11_CHANGE_LIMIT) --json $$bad/changes_over.json; \
	expect 1 "changes, fillers over 1%" $(eco_check) all-changes --start $(ECO11_START_LANE_DEF) \
	  --eco $$bad/changes_fill_over.def --limit $(ECO11_CHANGE_LIMIT) --json $$bad/changes_fill_over.json; \
	expect 1 "placement, bad case" $(eco_check) placement --start-lane-def $(ECO11_START_LANE_DEF) \
	  --eco-lane-def $$bad/placement_lane.def --start-top-def $(ECO11_START_TOP_DEF) --eco-top-def $$bad/placement_top.def \
	  --start-lef $(ECO11_START_LANE_LEF) --eco-lef $(ECO11_START_LANE_LEF) --json $$bad/placement.json; \
	expect 1 "scan, lane with a non-scan flop" $(eco_check) scan --level bgcal_lane --def $$bad/scan_nonscan_lane.def \
	  --json $$bad/scan_nonscan_lane.json; \
	expect 1 "scan, top with a flop off its chain" $(eco_check) scan --level bgcal --def $$bad/scan_offchain_top.def \
	  --block-lef $(ECO11_START_LANE_LEF) --json $$bad/scan_offchain_top.json; \
	expect 1 "scan shift, lane with a non-scan flop" $(eco11_shift) bgcal_lane $$bad/scan_nonscan_lane.v \
	  --work $$bad/scan_shift_nonscan; \
	expect 1 "scan shift, lane with a flop off its chain" $(eco11_shift) bgcal_lane $$bad/scan_offchain_lane.v \
	  --work $$bad/scan_shift_offchain; \
	expect 1 "latency, bad case" $(eco_check) latency --start $(ECO_CASE)/bench_start.json \
	  --eco $(ECO_CASE)/bench_eco.json --latency $(ECO11_LATENCY) --update-latency $(ECO11_UPDATE_LATENCY) \
	  --json $$bad/latency.json; \
	exit $$status

# Memory paths at SS and FF, with the memory views scaled by the kit's flop
# ratios, on the lane's sign-off netlist and parasitics of the stage
MEMORY_NETLIST ?= $(FLAT_LANE_NETLIST)
MEMORY_SPEF_DIR ?= $(FLAT_LANE_SPEF_DIR)

.PHONY: check-memory-corners check-memory-corners-case

memory_options = $(if $(MEMORY_SDC_DIR),--constraints $(MEMORY_SDC_DIR)) $(if $(CHECK_PERIOD),--period $(CHECK_PERIOD))

check-memory-corners:
	set -f; $(PYTHON) scripts/memory_corners.py --netlist $(MEMORY_NETLIST) --spef-dir '$(MEMORY_SPEF_DIR)' \
		--out $(CHECKS)/memory_corners --jobs $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT) $(memory_options) \
		$(MEMORY_PATH_OPTIONS)

# The memory check must fail with memories three times slower than typical at
# SS, on a lane netlist without u_acc_bank_b's memory, in the shift mode with
# the clock gates' test enables held at 1, with constraints whose sclk period
# is not the one given (the releases' held to the 1.2 GHz grade's period), and
# with a named path that ends nowhere, each for its reason
MEMORY_CASE_SDC_DIR ?= constraints/bgcal_lane
MEMORY_CASE_PERIOD ?= 0.833
check-memory-corners-case:
	@mkdir -p $(CHECKS)/memory_corners_bad
	$(PYTHON) tests/cases/memory_corners_bad/make_bad.py $(MEMORY_NETLIST) $(CHECKS)/memory_corners_bad/final.v
	@set -f; status=0; ratios="--ratios tests/cases/memory_corners_bad/ratios.json --modes func --corners SS"; \
	gates="--extra-sdc tests/cases/flat_timing_bad/clock_gate_test_enable.sdc --modes shift --corners FF"; \
	period="--modes func --corners SS --constraints $(MEMORY_CASE_SDC_DIR) --period $(MEMORY_CASE_PERIOD)"; \
	nowhere="--modes func --corners SS --path nowhere u_acc_bank_b.u_macro/rd_out* no_such_register.*"; \
	for case in slow:$(MEMORY_NETLIST):misses missing:$(CHECKS)/memory_corners_bad/final.v:instances \
	    gates:$(MEMORY_NETLIST):arrival period:$(MEMORY_NETLIST):"not at the given" \
	    nowhere:$(MEMORY_NETLIST):"no timed path through"; do \
	  name=$${case%%:*}; rest=$${case#*:}; netlist=$${rest%%:*}; sign=$${rest#*:}; \
	  case $$name in \
	    gates) options="$$gates $(memory_options)";; \
	    period) options=$$period;; \
	    nowhere) options="$$nowhere $(memory_options)";; \
	    *) options="$$ratios $(memory_options) $(MEMORY_PATH_OPTIONS)";; \
	  esac; \
	  $(PYTHON) scripts/memory_corners.py --netlist $$netlist --spef-dir '$(MEMORY_SPEF_DIR)' $$options --no-baseline \
	    --out $(CHECKS)/memory_corners_bad/$$name --jobs 1 --timeout $(CHECK_TIMEOUT) \
	    > $(CHECKS)/memory_corners_bad/$$name.log 2>&1; code=$$?; \
	  grep -E '^(memory: FAIL|[0-9]+ passed)' $(CHECKS)/memory_corners_bad/$$name.log | head -4; \
	  if [ $$code = 0 ]; then echo "memory check passed the $$name case"; status=1; \
	  elif ! grep -q "FAIL.*$$sign" $(CHECKS)/memory_corners_bad/$$name.log; then \
	    echo "memory check failed the $$name case for another reason"; status=1; \
	  else echo "memory check failed the $$name case, as it must"; fi; \
	done; \
	if [ -n "$(MEMORY_PATH_OPTIONS)" ]; then \
	  if grep -q "FAIL: .*: path .* misses by" $(CHECKS)/memory_corners_bad/slow.log; \
	  then echo "memory check failed the named path in the slow case, as it must"; \
	  else echo "memory check did not fail the named path in the slow case"; status=1; fi; \
	fi; exit $$status

# Coupling between the top's wires over the lanes and the lanes' wires under
# them, which neither level's own extraction sees
COUPLING_LANE_DEF ?= $(LANE)/$(CHECK_FINAL).def
COUPLING_TOP_DEF ?= $(TOP)/$(CHECK_FINAL).def
COUPLING_LANE_NETLIST ?= $(LANE)/$(CHECK_FINAL).v
COUPLING_TOP_NETLIST ?= $(TOP)/$(CHECK_FINAL).v
COUPLING_LANE_VIEWS ?= $(LANE)/routed_views
COUPLING_RULES ?=
coupling_run = $(PYTHON) scripts/coupling.py --lane-def $(COUPLING_LANE_DEF) --lane-netlist $(COUPLING_LANE_NETLIST) \
	--top-netlist $(COUPLING_TOP_NETLIST) --lane-views $(COUPLING_LANE_VIEWS) --threads $(CHECK_THREADS) \
	--timeout $(CHECK_TIMEOUT) $(if $(COUPLING_RULES),--rules $(COUPLING_RULES)) \
	$(if $(CHECK_LANE_CONFIG),--lane-config $(CHECK_LANE_CONFIG)) $(if $(CHECK_TOP_CONFIG),--top-config $(CHECK_TOP_CONFIG)) \
	$(if $(CHECK_PERIOD),--period $(CHECK_PERIOD))

.PHONY: check-coupling check-coupling-case

check-coupling:
	$(coupling_run) --top-def $(COUPLING_TOP_DEF) --work $(CHECKS)/coupling

# The coupling check must fail on a top without M6 and M7 signal wires, where
# nothing is added, on the lane with 100 ps more setup uncertainty, on the
# lane with its clock gates' test enables held at 1, on the lane with
# constraints whose sclk period is not the one given (the releases' held to
# the 1.2 GHz grade's period), and on a settings name that does not exist
COUPLING_CASE_CONFIG ?= bgcal_lane
COUPLING_CASE_PERIOD ?= 0.833
check-coupling-case:
	@mkdir -p $(CHECKS)/coupling_bad
	$(PYTHON) tests/cases/coupling_bad/make_bad.py $(COUPLING_TOP_DEF) $(CHECKS)/coupling_bad/bgcal.def
	@status=0; \
	$(coupling_run) --top-def $(CHECKS)/coupling_bad/bgcal.def --work $(CHECKS)/coupling_bad/no_wires \
	  > $(CHECKS)/coupling_bad/no_wires.log 2>&1; code=$$?; tail -2 $(CHECKS)/coupling_bad/no_wires.log; \
	if [ $$code -ne 0 ] && grep -q "so nothing is added" $(CHECKS)/coupling_bad/no_wires.log; \
	then echo "coupling check failed the top without wires over the lanes, as it must"; \
	else echo "coupling check did not fail the top without wires over the lanes"; status=1; fi; \
	$(coupling_run) --top-def $(COUPLING_TOP_DEF) --levels lane --extra-sdc tests/cases/coupling_bad/sclk_uncertainty.sdc \
	  --work $(CHECKS)/coupling_bad/tight > $(CHECKS)/coupling_bad/tight.log 2>&1; code=$$?; \
	  tail -2 $(CHECKS)/coupling_bad/tight.log; \
	if [ $$code -ne 0 ] && grep -q "slacks negative with the added wires" $(CHECKS)/coupling_bad/tight.log; \
	then echo "coupling check failed the tight setup, as it must"; \
	else echo "coupling check did not fail the tight setup"; status=1; fi; \
	$(coupling_run) --top-def $(COUPLING_TOP_DEF) --levels lane \
	  --extra-sdc tests/cases/flat_timing_bad/clock_gate_test_enable.sdc --work $(CHECKS)/coupling_bad/gates \
	  > $(CHECKS)/coupling_bad/gates.log 2>&1; code=$$?; tail -2 $(CHECKS)/coupling_bad/gates.log; \
	if [ $$code -ne 0 ] && grep -q "registers have no clock arrival" $(CHECKS)/coupling_bad/gates.log; \
	then echo "coupling check failed the clock gates' test enables held at 1, as it must"; \
	else echo "coupling check did not fail the clock gates' test enables held at 1"; status=1; fi; \
	$(coupling_run) --top-def $(COUPLING_TOP_DEF) --levels lane --lane-config $(COUPLING_CASE_CONFIG) \
	  --period $(COUPLING_CASE_PERIOD) --work $(CHECKS)/coupling_bad/period > $(CHECKS)/coupling_bad/period.log 2>&1; \
	  code=$$?; tail -2 $(CHECKS)/coupling_bad/period.log; \
	if [ $$code -ne 0 ] && grep -q "not at the given $(COUPLING_CASE_PERIOD) ns" $(CHECKS)/coupling_bad/period.log; \
	then echo "coupling check failed constraints of another sclk period, as it must"; \
	else echo "coupling check did not fail constraints of another sclk period"; status=1; fi; \
	$(coupling_run) --top-def $(COUPLING_TOP_DEF) --levels lane --lane-config no_such_settings \
	  --work $(CHECKS)/coupling_bad/settings > $(CHECKS)/coupling_bad/settings.log 2>&1; code=$$?; \
	  tail -2 $(CHECKS)/coupling_bad/settings.log; \
	if [ $$code -ne 0 ] && grep -q "missing flow/settings/no_such_settings.tcl" $(CHECKS)/coupling_bad/settings.log; \
	then echo "coupling check failed a settings name that does not exist, as it must"; \
	else echo "coupling check did not fail a settings name that does not exist"; status=1; fi; \
	exit $$status
