# Lane sign-off configuration of release 2.1, the 1.2 GHz grade

include = ["signoff/bgcal_lane_g12.limits.toml", "signoff/bgcal_lane_g12.common.toml"]
design = "build/release_2_1/src/designs/bgcal_lane.json"

# Release 2.0's netlist and lane, which release 2.1 keeps
[files]
synth = "build/g12/lane/1_synth.v"
def = "build/g12/lane/17_final.def"
gds = "build/g12/lane/17_final.gds"

# Extraction with the kit update's rules, capacitance scaled by layer
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns_eco.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns_eco.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns_eco.rules"

[frozen]
start = "build/release_1_1/lane/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.1 changes only the top's configuration port and keeps release 2.0's lane, a drop-in of release 1.1's: its outline, its signal pins and their order"

# Latencies of release 2.0
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
