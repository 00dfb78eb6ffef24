# Kit update: repair on the scaled wires

set input swap
set stage_corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/eco/kit_update.tcl

# Time the routed wires with the scaled rules
set_routing_layers -signal $signal_layers -clock $clock_layers
time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
report_stage eco_repair_start

# Take the fill out, to be placed again after the repair
remove_fillers

# Note each cell's master and each net's pins before the repair, so that
# cells which keep their master can be held in place and nets whose pins
# change can be routed again
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Repair slew and capacitance, then setup and hold, with the allowed cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $hold_buffer_percent

# Legalize with every unchanged cell locked, so that only new and resized
# cells move
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Count what changed, and clear the wires of every net whose pins changed or
# that reaches a new or resized cell, the only cells that can move, so that
# the router routes them again
set added 0
set resized 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    dict set changed_nets $name $net
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair: $added cells added, $removed removed, $resized resized, [llength $held] held in place,\
    [dict size $changed_nets] nets to route again"

# Route the nets that changed
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $build/reports/eco_route_drc.rpt -verbose 1
set markers [regexp -all {violation type:} [read [set report [open $build/reports/eco_route_drc.rpt]]]]
close $report
set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
puts "repair: $markers route markers, $antennas antenna violations"

write_db $build/repair.odb

time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
report_stage eco_repair
