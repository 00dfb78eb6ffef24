# Lane settings

set design bgcal_lane
set flow_sdc {constraints/bgcal_lane/func.sdc constraints/bgcal_lane/flow_case.sdc}
set mode_case_sdc constraints/bgcal_lane/func_case.sdc
set block_libs {}
set block_lefs {}
set block_gds {}
foreach view_corner {SS TT FF} { set corner_block_libs($view_corner) {} }

# Floorplan
# The outline is sized from the synthesized cell area in the floorplan
# document. Macros stand in two columns against the west and east edges, away
# from the pin edge, which is the south edge here and faces the spine.
set die_width 76.410
set die_height 106.38
set core_margin 0.54
set target_utilization 0.53
set synth_to_routed 1.18
set placed_to_routed 1.05
set column_order {fakeram_256x64 fakeregfile_128x64}
set macro_halo 2.0
set macro_pin_channel 6.0
set macro_pin_channel_density 0.3
# Gap from each memory's pin edge to the nearest vertical pin-layer track
# outside it, west (mirrored) and east column
set memory_pin_track_gap {west 0.010 east 0.030}
set pin_edge bottom
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.192
set input_span {0.04 0.48}
set clock_span {0.49 0.51}
set output_span {0.52 0.96}
# Signals stop at M5, so that M6 holds only the supply straps and the top
# can route east and west over the lane between them
set signal_layers M2-M5
set clock_layers M4-M5
set abstract_open_layers {M6}

# Taps
set tap_distance 25

# Power grid
# The M5 pairs stand at least 0.2 um clear of every memory's pin edge, where a
# strap's via onto a memory's M4 supply pin would land 32 nm from the signal
# pins' wires. The M6 straps alternate between the rails every 2.7 um, with VDD centred
# 2.16 um above the die's south edge. A lane mirrored about the x axis then
# keeps every strap on a strap of the same rail in the top's M6 pattern.
set grid_pin_layer M6
set rail_width 0.018
set strap_layers {M5 M6}
set strap_widths {0.12 0.288}
set strap_spacings {0.072 2.412}
set strap_pitches {5.4 5.4}
set strap_offsets {1.200 1.620}

# Scan
# Chains by clock, as the indices of their scan_in and scan_out ports.
set scan_chains {sclk {0 1 2 3}}
set scan_exit_edge bottom
set sync_first_stages {}

# Placement
# Every switching port gets a buffer of its own, so that the top sees one
# driver and one load at each pin.
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set place_seed 1
set setup_margin 0

# Clock tree
set clock_port sclk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew 25
set memory_clock_levels 2
set cts_setup_margin 20
set cts_hold_margin 15
set hold_buffer_percent 8
set hold_buffer_pattern {^hold}

# Routing
# Capacity held back for vias and pin access, by layer
set route_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.15}
set route_setup_margin 10
set route_hold_margin 10
set antenna_margin 10
set route_iterations 64

# Repair on the routed wires
set eco_setup_margin 10
set eco_hold_margin 8

# Timing
set report_paths 50
set unit_slack 100
