# Top sign-off configuration of release 1.1

include = ["signoff/bgcal.limits.toml", "signoff/bgcal_bumps.toml", "signoff/bgcal.common.toml"]
design = "build/release_1_1/src/designs/bgcal.json"

# The lanes of release 1.1
[vars]
lane_views = "build/release_1_1/lane/views"
lane_gds = "build/release_1_1/lane/final.gds"
lane_report = "build/signoff/bgcal_lane_1_1/report.json"

# The patched RTL's netlist, and the top after the functional ECO
[files]
synth = "build/release_1_1/top/synth.v"
def = "build/release_1_1/top/final.def"
gds = "build/release_1_1/top/final.gds"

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

# The functional ECO adds and removes cells of the released top, and moves none
[frozen]
start = "build/top_eco/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is taken on the released top of release 1.0: its pins, pin order, outline, lane places and the place of every kept cell stay"

# Latencies of release 1.0
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
