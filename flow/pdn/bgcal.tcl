# Top grid

# Rails and straps
# M5 and M6 serve the strips and channels, M7 runs over the whole die and
# down to the lanes' M6 pins, and the M8 and M9 mesh takes the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $strap_layers width $strap_widths spacing $strap_spacings pitch $strap_pitches offset $strap_offsets {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the M6 to M7 cuts, which the via rules want 45 nm apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Spread the M8 to M9 cuts for the same reason
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes
define_pdn_grid -name lanes -macro -cells bgcal_lane -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
