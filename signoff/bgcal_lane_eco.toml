# Lane sign-off configuration after the kit update

include = ["signoff/bgcal_lane.limits.toml", "signoff/bgcal_lane.common.toml"]
design = "designs/bgcal_lane.json"

[files]
synth = "build/lane/1_synth.v"
def = "build/lane_eco/final.def"
gds = "build/lane_eco/final.gds"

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

# The ECO changes cells of the routed lane only
[frozen]
start = "build/lane/17_final.def"
keep = ["pins", "pin_order", "outline", "logic", "placement"]
reason = "the kit update is taken on the signed-off lane: its pins, outline and memories stay, and only repair cells change"

# Latencies as at first sign-off
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
