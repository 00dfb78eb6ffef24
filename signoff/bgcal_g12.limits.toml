kind = "block"
kit = "asap7"
cells = 30000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Crossings between the clocks: at most one sample-clock period
[timing]
max_delay_ns = 0.833

# The 1.2 GHz grade: sample clock at 833 ps, uncertainties as at 1.0 GHz
[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# Sample ports: the ADC back end's launch and the DFE's capture take the
# same time as at 1.0 GHz
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dfe_*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Eight samples each cycle at 1.2 GHz
[[goal]]
figure = "bench_throughput_gsps"
min = 9.6

[[goal]]
figure = "bench_max_latency_cycles"
max = 19

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_update_latency_cycles"
max = 18

# The grade is a drop-in: the top keeps the outline of releases 1.0 and 1.1
[[goal]]
figure = "die_area_um2"
max = 92000
