# Tap and end cells

set input 2_floorplan
source flow/open.tcl

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_db $build/3_taps.odb
