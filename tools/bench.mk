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
