# Top settings

set design bgcal
set flow_sdc {constraints/bgcal/func.sdc constraints/bgcal/flow_case.sdc}
set mode_case_sdc constraints/bgcal/func_case.sdc
set lane_build [expr {[info exists ::env(LANE_BUILD_DIR)] ? $::env(LANE_BUILD_DIR) : "build/lane"}]
set lane_views [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "$lane_build/views"}]
foreach view_corner {SS TT FF} {
    set corner_block_libs($view_corner) [list $lane_views/bgcal_lane_[string tolower $view_corner].lib]
}
set block_libs $corner_block_libs($corner)
set abstract_open_layers {}
set block_lefs [list $lane_views/bgcal_lane.lef]
set block_gds [list $lane_build/17_final.gds]

# Floorplan
# Two rows of four lane columns, the south row mirrored so that every lane's
# pin edge faces the spine between the rows. The outline follows from the
# lane's size, the strips and the channels; the floorplan document derives
# the figures.
set lane_columns 4
set spine_height 12.0
set column_channel 6.0
set west_strip 48.60
set east_strip 32.40
set core_margin 0.54
set macro_halo 0.54
set macro_pin_channel 0
set synth_to_routed 1.275

# Unit regions by strip and by band: the middle band spans middle_band on
# either side of the spine's centre, north and south lie beyond it
set unit_regions {
    tone    {west north  {u_tone.*}}
    ingress {west middle {u_ingress.*}}
    egress  {east middle {u_egress.* u_error.* u_skew.* u_sched.* u_regbus.* u_cross.* u_parser.*}}
}
set middle_band 36.0
set spine_units {u_spine}
set region_passes 12
set region_fanout_limit 24

# Pins and layers
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.384
set west_pins {sclk srst_n adc_*}
set east_pins {dfe_* cfg_* cclk crst_n}
set south_pins {scan_*}
set signal_layers M2-M7
set clock_layers M4-M7

# Taps
set tap_distance 25

# Power grid
# Rails and M5 and M6 straps in the strips and channels, M7 over the whole
# die down to the lanes' M6 pins, and an M8 and M9 mesh that the bumps feed.
# The M7 pairs stand 5.4 um apart, so that a lane's current reaches M7 within
# 2.7 um along its M6 straps.
# The M6 straps run over the lanes too, exactly on the lanes' own M6 straps
# of the same rail in both rows, since the lanes' pattern matches this one
# under mirroring. Straps of 1.0 um and wider on M8 and M9 need 1.0 um
# between them, and 2.0 um is the widest that the rules allow.
set rail_width 0.018
set strap_layers {M5 M6 M7 M8 M9}
set strap_widths {0.12 0.288 0.544 2.0 2.0}
set strap_spacings {0.072 2.412 0.256 1.0 1.0}
set strap_pitches {5.4 5.4 5.4 10.8 10.8}
set strap_offsets {0.300 1.620 2.0 4.0 4.0}

# Bumps
# A bump column on every other M9 strap pair, 21.6 um apart, the rails
# taking alternate columns, each rail's rows 43.2 um apart and half a row
# from the other's. Each 16 um pad feeds its M9 strap at three points.
set bump_layer M9
set bump_column_step 2
set bump_row_pitch 43.2
set bump_first_row 17.28
set bump_pad 16.0
set bump_points {-6.0 0.0 6.0}

# Scan
# Chains by clock, as the indices of their scan_in and scan_out ports; the
# lanes' chains pass straight through to their own ports.
set scan_chains {sclk {0 1} cclk {2}}
set scan_exit_edge bottom
set sync_first_stages {*.meta_q*}

# Placement
# Every switching port gets a buffer of its own at its pin.
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set place_seed 1
set setup_margin 0

# Clock tree
# The lanes' clock pins stay on the tree, which balances them by the
# insertion delay that their timing views give.
set clock_port sclk
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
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
set route_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.15 M7 0.15}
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
