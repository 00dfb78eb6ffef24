# Lane settings

set design bgcal_lane
set flow_sdc {constraints/bgcal_lane/func.sdc constraints/bgcal_lane/flow_case.sdc}
set mode_case_sdc constraints/bgcal_lane/func_case.sdc
set block_libs {}
set block_lefs {}

# Floorplan
# The outline is sized from the synthesized cell area in the floorplan
# document. Macros stand in two columns against the west and east edges, away
# from the pin edge, which is the south edge here and faces the spine.
set die_width 74.196
set die_height 102.60
set core_margin 0.54
set target_utilization 0.53
set synth_to_routed 1.275
set placed_to_routed 1.13
set column_order {fakeram_256x64 fakeregfile_128x64}
set macro_halo 2.0
set macro_pin_channel 6.0
set macro_pin_channel_density 0.3
set pin_edge bottom
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.192
set input_span {0.04 0.48}
set clock_span {0.49 0.51}
set output_span {0.52 0.96}
set signal_layers M2-M6
set clock_layers M4-M6

# Taps
set tap_distance 25

# Power grid
set grid_pin_layer M6
set rail_width 0.018
set strap_layers {M5 M6}
set strap_widths {0.12 0.288}
set strap_spacings {0.072 0.096}
set strap_pitches {5.4 5.4}
set strap_offsets {0.300 0.513}

# Scan
# Chains by clock, as the indices of their scan_in and scan_out ports.
set scan_chains {sclk {0 1 2 3}}
set scan_exit_edge bottom
set sync_first_stages {}

# Placement
set place_density 0.60
set place_seed 1
set setup_margin 0

# Timing
set report_paths 50
set unit_slack 100
