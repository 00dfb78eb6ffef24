# Top outline, lanes, strips and pins

proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

# Find the lanes and their size
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(\d+)$} [$inst getName] -> number]} { dict set lanes $number $inst }
}
if {[dict size $lanes] != 2 * $lane_columns} { error "floorplan: expected [expr {2 * $lane_columns}] lanes, found [dict size $lanes]" }
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Derive the outline from the lanes, the strips and the channels
set west [snap $west_strip $site_width]
set east [snap $east_strip $site_width]
set channel [snap $column_channel $site_width]
set spine [snap $spine_height [expr {2 * $row_height}]]
set first_column [expr {$core_margin + $west}]
set column_pitch [expr {$lane_width + $channel}]
set east_start [expr {$first_column + $lane_columns * $lane_width + ($lane_columns - 1) * $channel}]
set width [expr {$east_start + $east + $core_margin}]
set spine_bottom [expr {$core_margin + $lane_height}]
set spine_top [expr {$spine_bottom + $spine}]
set height [expr {$spine_top + $lane_height + $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $tracks_script
set block [ord::get_db_block]

# Place lane 2c north of the spine and lane 2c+1 mirrored south of it, so
# that both pin edges face the spine
dict for {number inst} $lanes {
    set column [expr {$number / 2}]
    set x [expr {$first_column + $column * $column_pitch}]
    if {$number % 2 == 0} {
        set y $spine_top
        set orientation R0
    } else {
        set y $core_margin
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: %s in column %d at %.3f %.3f %s" [$inst getName] $column $x $y $orientation]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep each unit in its part of a strip, and each column's spine registers
# beside it. Registers carry their unit's name after synthesis, the gates
# between them do not, so each unnamed cell joins the region that most of the
# cells it drives hold; that follows the logic back from the registers it
# feeds. Cells that reach no region that way take their drivers' region.
# Nets of high fanout (reset, enables) are followed only for the cells that
# are still left after that.
set top_edge [expr {$height - $core_margin}]
set centre [expr {($spine_bottom + $spine_top) / 2}]
set bands [dict create \
    south [list $core_margin [expr {$centre - $middle_band}]] \
    middle [list [expr {$centre - $middle_band}] [expr {$centre + $middle_band}]] \
    north [list [expr {$centre + $middle_band}] $top_edge]]
set strips [dict create \
    west [list $core_margin $first_column] \
    east [list $east_start [expr {$width - $core_margin}]]]
set regions {}
dict for {name entry} $unit_regions {
    lassign $entry strip band patterns
    lassign [dict get $strips $strip] lx ux
    lassign [dict get $bands $band] ly uy
    dict set regions $name [list [list $lx $ly $ux $uy] $patterns]
}
for {set column 0} {$column < $lane_columns} {incr column} {
    set x [expr {$first_column + $column * $column_pitch}]
    dict set regions spine_$column [list [list $x $spine_bottom [expr {$x + $lane_width}] $spine_top] \
        [lmap unit $spine_units { string cat $unit $column .* }]]
}

set label {}
set open_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set found ""
    dict for {region entry} $regions {
        foreach pattern [lindex $entry 1] {
            if {[string match $pattern $name]} { set found $region }
        }
    }
    if {$found ne ""} { dict set label $name $found } else { lappend open_cells $inst }
}
proc vote {inst label side limit} {
    set votes {}
    foreach iterm [$inst getITerms] {
        if {$side ne "any" && [$iterm isOutputSignal] != ($side eq "loads")} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getITermCount] > $limit} continue
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other ne $iterm && [dict exists $label $other_name]} { dict incr votes [dict get $label $other_name] }
        }
    }
    if {![dict size $votes]} { return "" }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}
foreach {side limit} [list loads $region_fanout_limit drivers $region_fanout_limit any 1000000] {
    for {set pass 0} {$pass < $region_passes && [llength $open_cells]} {incr pass} {
        set still_open {}
        set found_now {}
        foreach inst $open_cells {
            set region [vote $inst $label $side $limit]
            if {$region ne ""} { dict set found_now [$inst getName] $region } else { lappend still_open $inst }
        }
        if {![dict size $found_now]} break
        set label [dict merge $label $found_now]
        set open_cells $still_open
    }
}
puts "floorplan: [dict size $label] cells in regions, [llength $open_cells] left free"

dict for {region entry} $regions {
    set new_region [odb::dbRegion_create $block $region]
    lassign [lmap value [lindex $entry 0] { expr {round($value * $dbu)} }] lx ly ux uy
    odb::dbBox_create $new_region $lx $ly $ux $uy
    set group [odb::dbGroup_create $new_region $region]
    set count 0
    dict for {name held} $label {
        if {$held eq $region} {
            $group addInst [$block findInst $name]
            incr count
        }
    }
    if {$count == 0} { error "floorplan: no cell for region $region" }
    puts "floorplan: region $region holds $count cells"
}

# Put the samples and sclk on the west edge, sclk at mid-height, the
# corrected samples, configuration and cclk on the east edge, and scan south
proc port_names {patterns} { lmap port [get_ports $patterns] { get_name $port } }
set middle [expr {$height / 2}]
set_io_pin_constraint -pin_names [port_names sclk] -region [format "left:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -pin_names [port_names [lsearch -all -inline -not $west_pins sclk]] -region left:*
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:*
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing
