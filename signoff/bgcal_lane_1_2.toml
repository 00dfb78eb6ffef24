# Lane sign-off configuration of release 1.2

include = ["signoff/bgcal_lane.limits.toml", "signoff/bgcal_lane.common.toml"]
design = "build/release_1_2/src/designs/bgcal_lane.json"

# Release 1.1's netlist and lane, which release 1.2 keeps
[files]
synth = "build/release_1_1/lane/synth/1_synth.v"
def = "build/release_1_1/lane/final.def"
gds = "build/release_1_1/lane/final.gds"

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
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.2 changes only the top's configuration port, so the lane is release 1.1's, cell for cell"

# Latencies of release 1.1
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
