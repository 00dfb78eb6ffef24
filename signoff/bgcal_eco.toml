# Top sign-off configuration after the kit update

include = ["signoff/bgcal.limits.toml", "signoff/bgcal_bumps.toml", "signoff/bgcal.common.toml"]
design = "designs/bgcal.json"

# The lanes after their own kit update
[vars]
lane_views = "build/lane_eco/views"
lane_gds = "build/lane_eco/final.gds"
lane_report = "build/signoff/bgcal_lane_eco/report.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top_eco/final.def"
gds = "build/top_eco/final.gds"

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

# The ECO changes cells of the routed top only
[frozen]
start = "build/top/17_final.def"
keep = ["pins", "pin_order", "outline", "logic", "placement"]
reason = "the kit update is taken on the signed-off top: its pins, outline and lane places stay, and only repair cells change"

# Latencies as at first sign-off
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
