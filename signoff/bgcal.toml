# Top sign-off configuration

include = ["signoff/bgcal.limits.toml", "signoff/bgcal_bumps.toml", "signoff/bgcal.common.toml"]
design = "designs/bgcal.json"

# The lane's views, layout and sign-off run: those of the routed lane, or the
# placed lane's views for an early check before the lane is routed
# (-D lane_views=build/lane/views)
[vars]
lane_views = "build/lane/routed_views"
lane_gds = "build/lane/17_final.gds"
lane_report = "build/signoff/bgcal_lane/report.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/17_final.def"
gds = "build/top/17_final.gds"
