# Lane sign-off configuration of release 1.1

include = ["signoff/bgcal_lane.limits.toml", "signoff/bgcal_lane.common.toml"]
design = "build/release_1_1/src/designs/bgcal_lane.json"

# The patched RTL's netlist, and the lane after the functional ECO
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

# The functional ECO adds cells to the released lane and moves none. The
# cells excepted are the dead gates that the patch removes, as the patch
# stage lists them in patch_changes.txt.
[frozen]
start = "build/lane_eco/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_15815_", "_15819_", "_15823_", "_15827_", "_15828_", "_15829_", "_15830_", "_21461_"]
reason = "release 1.1 is taken on the released lane of release 1.0: its pins, pin order, outline and the place of every kept cell stay; the excepted gates drove only the old cones of the changed registers and are removed as dead"

# Latencies of release 1.0
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
