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

# Release 1.2's lane is release 1.1's, which the release 1.1 ECO added cells
# to and moved none. The cells excepted are the dead gates that the patch
# removed, as its stage listed them in patch_changes.txt.
[frozen]
start = "build/lane_eco/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_15815_", "_15819_", "_15823_", "_15827_", "_15828_", "_15829_", "_15830_", "_21461_"]
reason = "release 1.2 changes only the top's configuration port and keeps release 1.1's lane, which is taken on the released lane of release 1.0: its pins, pin order, outline and the place of every kept cell stay; the excepted gates drove only the old cones of release 1.1's changed registers and were removed as dead"

# Latencies of release 1.1
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

[[goal]]
figure = "bench_update_latency_cycles"
min = 8
max = 8
