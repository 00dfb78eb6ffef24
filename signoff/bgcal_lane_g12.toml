# Lane sign-off configuration of the 1.2 GHz grade, release 2.0

include = ["signoff/bgcal_lane_g12.limits.toml", "signoff/bgcal_lane_g12.common.toml"]
design = "$g12/src/designs/bgcal_lane.json"

# The grade's build folder
[vars]
g12 = "build/g12"

# The grade's netlist and routed lane
[files]
synth = "$g12/lane/1_synth.v"
def = "$g12/lane/17_final.def"
gds = "$g12/lane/17_final.gds"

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
reason = "the grade is a drop-in of release 1.1: the lane keeps its outline, its signal pins and their order"

# Latencies of release 1.1
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
