# Top sign-off configuration of the 1.2 GHz grade, release 2.0

include = ["signoff/bgcal_g12.limits.toml", "signoff/bgcal_g12_bumps.toml", "signoff/bgcal_g12.common.toml"]
design = "$g12/src/designs/bgcal.json"

# The grade's build folder, and its lanes
[vars]
g12 = "build/g12"
lane_views = "build/g12/lane/routed_views"
lane_gds = "build/g12/lane/17_final.gds"
lane_report = "build/signoff/bgcal_lane_g12/report.json"

# The grade's netlist and routed top
[files]
synth = "$g12/top/1_synth.v"
def = "$g12/top/17_final.def"
gds = "$g12/top/17_final.gds"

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
start = "build/release_1_1/top/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade is a drop-in of release 1.1: the top keeps its outline, its signal pins and their order"

# Latencies of release 1.1
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
