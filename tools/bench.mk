# Testbench runs in the simulator (Poppy)
# Include this fragment from the Makefile, or run it alone with
# make -f tools/bench.mk bench-sim [BENCH_RUNS="packet srst,crst"] [BENCH_SEED=2]

BENCH_RUNS ?= workload correct gaps,edge_grant saturate srst,srst_packet,srst_read crst,crst_ready,crst_stale \
	regmap packet table,counters adapt skew tone,vote
BENCH_SEED ?= 1
BENCH_SIM_DIR ?= build/tb/sim
BENCH_SIM_FILES := -f rtl/bgcal.f -f sim/sim.f -f tb/bgcal_tb.f

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  poppy sim $(BENCH_SIM_FILES) --top bgcal_tb --seed $(BENCH_SEED) --threads 4 \
	    --cache $(BENCH_SIM_DIR)/cache +test=$$run +period_ns=1.0 +seed=$(BENCH_SEED) > $(BENCH_SIM_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^poppy:' $(BENCH_SIM_DIR)/$$run.log | tail -1); \
	  echo "bench-sim: $$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# Release 2.0's bench patch on release 1.1's sources at 1.0 GHz: a patched copy
# in its own folder, then every bench entry of the top's and the lane's design
# files, with sclk at 1.0 ns
# make -f tools/bench.mk g12-bench-1ghz

PYTHON ?= python3
G12_BENCH_DIR ?= build/tb_g12/bench_1ghz
G12_BENCH_SRC := $(G12_BENCH_DIR)/src
G12_BENCH_PATCHES := $(sort $(wildcard eco/release_1_1/*.patch)) g12/tb.patch
G12_BENCH_FILES := -f $(G12_BENCH_SRC)/rtl/bgcal.f -f $(G12_BENCH_SRC)/sim/sim.f -f $(G12_BENCH_SRC)/tb/bgcal_tb.f

.PHONY: g12-bench-1ghz
g12-bench-1ghz:
	@mkdir -p $(G12_BENCH_DIR)/logs
	@echo "g12-bench-1ghz: release 1.1 sources with g12/tb.patch in $(G12_BENCH_SRC)"
	@$(PYTHON) scripts/release_copy.py $(G12_BENCH_SRC) $(G12_BENCH_PATCHES) > $(G12_BENCH_DIR)/logs/copy.log 2>&1 \
		|| { cat $(G12_BENCH_DIR)/logs/copy.log; exit 1; }
	@echo "g12-bench-1ghz: case files from the patched model"
	@cd $(G12_BENCH_SRC) && $(PYTHON) tests/cases/gen_cases.py > ../logs/cases.log 2>&1 \
		|| { cat ../logs/cases.log; exit 1; }
	@status=0; \
	for design in bgcal bgcal_lane; do \
	  $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(G12_BENCH_SRC)/designs/$$design.json > $(G12_BENCH_DIR)/$$design.entries || exit 1; \
	  entries=$$(grep -c '+test=' $(G12_BENCH_DIR)/$$design.entries); \
	  echo "g12-bench-1ghz: $$design, $$entries bench entries at 1.0 ns"; \
	  [ "$$entries" -gt 0 ] || status=1; \
	  while read -r entry; do \
	    run=$$(echo "$$entry" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	    log=$(G12_BENCH_DIR)/logs/$$design.$$run.log; \
	    start=$$(date +%s%N); \
	    poppy sim $(G12_BENCH_FILES) --top bgcal_tb --seed $(BENCH_SEED) --threads 4 --cache $(G12_BENCH_DIR)/cache \
	      $$entry +period_ns=1.0 +seed=$(BENCH_SEED) < /dev/null > $$log 2>&1; \
	    last=$$(grep -v '^poppy:' $$log | tail -1); \
	    echo "g12-bench-1ghz: $$design $$run: $$last, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	  done < $(G12_BENCH_DIR)/$$design.entries; \
	done; \
	exit $$status
