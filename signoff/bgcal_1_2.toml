# Top sign-off configuration of release 1.2

include = ["signoff/bgcal.limits.toml", "signoff/bgcal_bumps.toml", "signoff/bgcal.common.toml"]
design = "build/release_1_2/src/designs/bgcal.json"

# Release 1.1's lanes
[vars]
lane_views = "build/release_1_1/lane/views"
lane_gds = "build/release_1_1/lane/final.gds"
lane_report = "build/signoff/bgcal_lane_1_2/report.json"

# The patched RTL's netlist, and the top after the functional ECO
[files]
synth = "build/release_1_2/top/synth/1_synth.v"
def = "build/release_1_2/top/final.def"
gds = "build/release_1_2/top/final.gds"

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

# The functional ECO adds cells to the released top and moves none
[frozen]
start = "build/release_1_1/top/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.2 is taken on the released top of release 1.1: its pins, pin order, outline, lane places and the place of every kept cell stay"

# Latencies of release 1.1
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
