# Top sign-off configuration of release 2.1, the 1.2 GHz grade

include = ["signoff/bgcal_g12.limits.toml", "signoff/bgcal_g12_bumps.toml", "signoff/bgcal_g12.common.toml"]
design = "build/release_2_1/src/designs/bgcal.json"

# Release 2.0's lanes
[vars]
lane_views = "build/g12/lane/routed_views"
lane_gds = "build/g12/lane/17_final.gds"
lane_report = "build/signoff/bgcal_lane_2_1/report.json"

# The patched RTL's netlist, and the top after the functional ECO
[files]
synth = "build/release_2_1/top/synth/1_synth.v"
def = "build/release_2_1/top/final.def"
gds = "build/release_2_1/top/final.gds"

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
start = "build/g12/top/17_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 2.1 is taken on the released top of release 2.0: its pins, pin order, outline, lane places and the place of every kept cell stay"

# Latencies of release 2.0
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
