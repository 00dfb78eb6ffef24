# Top settings

set design bgcal
set flow_sdc {constraints/bgcal/func.sdc constraints/bgcal/flow_case.sdc}
set mode_case_sdc constraints/bgcal/func_case.sdc
set lane_build [expr {[info exists ::env(LANE_BUILD_DIR)] ? $::env(LANE_BUILD_DIR) : "build/lane"}]
set block_libs [list $lane_build/views/bgcal_lane_[string tolower $corner].lib]
set block_lefs [list $lane_build/views/bgcal_lane.lef]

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
set rail_width 0.018
set strap_layers {M5 M6 M7 M8 M9}
set strap_widths {0.12 0.288 0.544 1.6 1.6}
set strap_spacings {0.072 0.096 0.256 0.8 0.8}
set strap_pitches {5.4 5.4 10.8 21.6 21.6}
set strap_offsets {0.300 0.513 2.0 4.0 4.0}

# Scan
# Chains by clock, as the indices of their scan_in and scan_out ports; the
# lanes' chains pass straight through to their own ports.
set scan_chains {sclk {0 1} cclk {2}}
set scan_exit_edge bottom
set sync_first_stages {*.meta_q*}

# Placement
set place_density 0.60
set place_seed 1
set setup_margin 0

# Timing
set report_paths 50
set unit_slack 100
