# Four-state reset check in the simulator (Poppy)

SIM_TOOL ?= poppy
RESET_X_BENCHES ?= reset_x_tb reset_x_lane_tb
RESET_X_DIR ?= build/checks/reset_x
RESET_X_SEED ?= 1
RESET_X_TIMEOUT ?= 900

# Design under test: the RTL, a bad copy or the netlists, with their models
# and the benches of the same sources
RESET_X_RTL ?= rtl/bgcal.f
RESET_X_SIM ?= -f sim/sim.f
RESET_X_TESTS ?= tests/reset_x
reset_x_sources = -f $(RESET_X_RTL) $(RESET_X_SIM) $(RESET_X_TESTS)/reset_x_tb.sv $(RESET_X_TESTS)/reset_x_lane_tb.sv

.PHONY: check-reset-x
check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@status=0; \
	for bench in $(RESET_X_BENCHES); do \
	  echo "reset-x: $$bench, four-state, seed $(RESET_X_SEED)"; \
	  start=$$(date +%s); \
	  timeout $(RESET_X_TIMEOUT) $(SIM_TOOL) sim $(reset_x_sources) --top $$bench --seed $(RESET_X_SEED) \
	    --threads 4 --build-threads 4 --cache $(RESET_X_DIR)/cache > $(RESET_X_DIR)/$$bench.log 2>&1; \
	  code=$$?; \
	  grep -E '^(reset_x:|ERROR)' $(RESET_X_DIR)/$$bench.log | head -8; \
	  last=$$(grep -v '^poppy:' $(RESET_X_DIR)/$$bench.log | tail -1); \
	  echo "reset-x: $$bench: $$last (exit $$code, $$(( $$(date +%s) - start )) s)"; \
	  [ $$code -eq 0 ] && [ "$$last" = "RESET-X PASS" ] || status=1; \
	done; \
	exit $$status
