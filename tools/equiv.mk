# Equivalence checking of the lane

LANE_EQUIV ?= build/lane_equiv
LANE_EQUIV_NETLIST ?= $(LANE)/6_global_place.v
LANE_EQUIV_STAGES ?= $(LANE)/1_synth_stages

# Pin the checker to four threads, and end a run that would hang CI after
# ten minutes, though a pass takes under a minute
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 600

.PHONY: lane-equiv

# Netlist written by global placement
$(LANE)/6_global_place.v: $(LANE)/6_global_place.odb

# Check the netlist after global placement against the lane's RTL. The scan
# chains are still open there, so the copy puts every open scan input on a
# scan_in bit, an input that the RTL leaves unread, and scan_en is held low.
# The checker refuses links and inputs in its own folder, so it runs in the
# resolved folder with its inputs in in/.
lane-equiv: $(LANE_EQUIV_NETLIST) $(LANE)/1_synth.v
	@echo "bgcal_lane: equivalence, $(LANE_EQUIV_NETLIST) against $(LANE_LIST)"
	@test -s $(LANE_EQUIV_NETLIST) || { echo "equiv: no netlist $(LANE_EQUIV_NETLIST)"; exit 1; }
	@test -s $(LANE_EQUIV_STAGES)/hints.lec || { echo "equiv: no synthesis stages in $(LANE_EQUIV_STAGES)"; exit 1; }
	@rm -rf $(LANE_EQUIV)/in $(LANE_EQUIV)/out
	@mkdir -p $(LANE_EQUIV)/in $(LANE_EQUIV)/out
	@work=$$(realpath $(LANE_EQUIV)) && \
	EQUIV_TOP=bgcal_lane EQUIV_FILELIST=$(LANE_LIST) EQUIV_DIR=$$work EQUIV_NETLIST=$(LANE_EQUIV_NETLIST) \
		EQUIV_REMOVE_PORTS=scan_out EQUIV_CLOCKS=sclk EQUIV_RESET="rst_n 0" EQUIV_RESET_CYCLES=1 \
		EQUIV_CONSTANTS="scan_en 0" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
		$(SYNTH_TOOL) tools/equiv_job.tcl > $$work/out/reference.log 2>&1 \
		|| { tail -20 $$work/out/reference.log; exit 1; }
	@grep "^equiv:" $(LANE_EQUIV)/out/reference.log
	@$(PYTHON) tools/equiv_netlist.py $(LANE_EQUIV_NETLIST) $(LANE_EQUIV)/in/$(notdir $(LANE_EQUIV_NETLIST)) \
		--top bgcal_lane --remove-port scan_out --open-pin 'SDF*' SI 'scan_in[0]'
	@cp -r $(LANE_EQUIV_STAGES) $(LANE_EQUIV)/in/stages
	@work=$$(realpath $(LANE_EQUIV)) && cd $$work && start=$$(date +%s) && \
	status=0 && timeout $$(( $(EQUIV_WALL) + 60 )) $(EQUIV_TOOL) --config job.yaml > out/eqcheck.out 2>&1 || status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h "Verdict:\|diagnosis:\|differs\|Difference" out/eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /equiv: /' | cut -c1-2000; \
	if [ $$status -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" out/eqcheck.out; then \
		echo "equiv: FAIL, the netlist is not proved equal to the RTL (log in $(LANE_EQUIV)/out)"; exit 1; fi
	@echo "equiv: PASS"

# Check a layout's netlist against RTL in a folder of its own. The calling
# target sets EQ_TOP, EQ_NETLIST, EQ_LIST, EQ_STAGES, EQ_DIR, EQ_CLOCKS,
# EQ_RESET, EQ_RESET_CYCLES, EQ_CONSTANTS, EQ_BLACKBOXES and EQ_BLOCK_LIBS
# as target variables.
define equiv_run
	@echo "$(EQ_TOP): equivalence, $(EQ_NETLIST) against $(EQ_LIST)"
	@test -s $(EQ_NETLIST) || { echo "equiv: no netlist $(EQ_NETLIST)"; exit 1; }
	@test -s $(EQ_STAGES)/hints.lec || { echo "equiv: no synthesis stages in $(EQ_STAGES)"; exit 1; }
	@rm -rf $(EQ_DIR)/in $(EQ_DIR)/out
	@mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	@work=$$(realpath $(EQ_DIR)) && \
	EQUIV_TOP=$(EQ_TOP) EQUIV_FILELIST=$(EQ_LIST) EQUIV_DIR=$$work EQUIV_NETLIST=$(EQ_NETLIST) \
		EQUIV_REMOVE_PORTS=scan_out EQUIV_CLOCKS="$(EQ_CLOCKS)" EQUIV_RESET="$(EQ_RESET)" \
		EQUIV_RESET_CYCLES=$(EQ_RESET_CYCLES) EQUIV_CONSTANTS="$(EQ_CONSTANTS)" EQUIV_BLACKBOXES="$(EQ_BLACKBOXES)" \
		EQUIV_BLOCK_LIBS="$(EQ_BLOCK_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
		$(SYNTH_TOOL) tools/equiv_job.tcl > $$work/out/reference.log 2>&1 \
		|| { tail -20 $$work/out/reference.log; exit 1; }
	@grep "^equiv:" $(EQ_DIR)/out/reference.log
	@$(PYTHON) tools/equiv_netlist.py $(EQ_NETLIST) $(EQ_DIR)/in/$(notdir $(EQ_NETLIST)) \
		--top $(EQ_TOP) --remove-port scan_out --open-pin 'SDF*' SI 'scan_in[0]'
	@cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	@work=$$(realpath $(EQ_DIR)) && cd $$work && start=$$(date +%s) && \
	status=0 && timeout $$(( $(EQUIV_WALL) + 60 )) $(EQUIV_TOOL) --config job.yaml > out/eqcheck.out 2>&1 || status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h "Verdict:\|diagnosis:\|differs\|Difference" out/eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /equiv: /' | cut -c1-2000; \
	if [ $$status -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" out/eqcheck.out; then \
		echo "equiv: FAIL, the netlist is not proved equal to the RTL (log in $(EQ_DIR)/out)"; exit 1; fi
	@echo "equiv: PASS"
endef

# Changed points of a functional ECO: the released level's netlist against
# the patched RTL's, with registers paired by name. The caller sets
# EQ_RELEASED, EQ_PATCHED, EQ_TOP, EQ_DIR, EQ_CLOCKS and EQ_BLOCK_LIBS.
define eco_points_run
	@echo "$(EQ_TOP): changed points, $(EQ_RELEASED) against $(EQ_PATCHED)"
	@$(PYTHON) tools/eco_points.py --released $(EQ_RELEASED) --patched $(EQ_PATCHED) --top $(EQ_TOP) \
		--clocks $(EQ_CLOCKS) --block-libs $(EQ_BLOCK_LIBS) --work $(EQ_DIR) --threads $(EQUIV_THREADS) \
		--wall $(EQUIV_WALL) --points $@
endef
