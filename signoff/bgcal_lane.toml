# Lane sign-off configuration

include = ["signoff/bgcal_lane.limits.toml", "signoff/bgcal_lane.common.toml"]
design = "designs/bgcal_lane.json"

[files]
synth = "build/lane/1_synth.v"
def = "build/lane/17_final.def"
gds = "build/lane/17_final.gds"
