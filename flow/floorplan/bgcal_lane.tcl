# Lane outline, macros, keep-outs and pins

# Snap the outline to whole sites and to pairs of rows, so that the lane
# sits on the top's rows in both orientations
set width [expr {round($die_width / $site_width) * $site_width}]
set height [expr {round($die_height / (2 * $row_height)) * 2 * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$width - $core_margin}]
set core_uy [expr {$height - $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_script
set block [ord::get_db_block]

# Find the memories, by master
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend memories [[$inst getMaster] getName] $inst }
}

# Line each memory's pin edge up with the vertical pin layer's tracks, with
# a track just outside the edge and none over the pins. The via that reaches
# an M4 pin from above then lands on the pin from outside. A via on a track
# over a pin reaches past the pin's inner end, against the ends of the
# memory's own M4 supply stripes 24 nm further in.
set vertical_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]]
set track_xs [lmap x [$vertical_grid getGridX] { expr {double($x) / $dbu} }]
proc track_shift {edge direction} {
    global track_xs
    set best 1e30
    foreach track $track_xs {
        set shift [expr {$direction * ($track - $edge)}]
        if {$shift > -1e-6 && $shift < $best} { set best $shift }
    }
    return [expr {round($best * 1000) / 1000.0}]
}

# Stack each master's two copies in the west and east columns, from the north
# edge down, with the pins facing the logic between the columns
set top(west) $core_uy
set top(east) $core_uy
foreach name $column_order {
    set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $memories $name]]
    if {[llength $copies] != 2} { error "floorplan: expected two $name, found [llength $copies]" }
    foreach inst $copies side {west east} {
        set master [$inst getMaster]
        set w [expr {double([$master getWidth]) / $dbu}]
        set h [expr {double([$master getHeight]) / $dbu}]
        set y [expr {$core_ly + floor(($top($side) - $h - $core_ly) / $row_height) * $row_height}]
        if {$side eq "west"} {
            set x [expr {$core_lx + [track_shift [expr {$core_lx + $w + [dict get $memory_pin_track_gap west]}] 1]}]
            set orientation MY
        } else {
            set x [expr {$core_lx + floor(($core_ux - $w - $core_lx) / $site_width) * $site_width}]
            set x [expr {$x - [track_shift [expr {$x - [dict get $memory_pin_track_gap east]}] -1]}]
            set orientation R0
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus LOCKED
        puts [format "floorplan: %s (%s) at %.3f %.3f %s" [$inst getName] $name $x $y $orientation]
        set top($side) [expr {$y - $macro_halo}]
    }
}

# Clear the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put inputs on the west part of the pin edge, outputs on the east part and
# the clock in the middle
proc edge_span {span} {
    global width
    return [format "%.3f-%.3f" [expr {[lindex $span 0] * $width}] [expr {[lindex $span 1] * $width}]]
}
set_io_pin_constraint -pin_names [get_ports -quiet [all_inputs -no_clocks]] -region $pin_edge:[edge_span $input_span]
set_io_pin_constraint -pin_names [all_outputs] -region $pin_edge:[edge_span $output_span]
set_io_pin_constraint -pin_names [get_ports sclk] -region $pin_edge:[edge_span $clock_span]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing
