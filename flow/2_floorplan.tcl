# Floorplan

set input netlist
source flow/open.tcl

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Lay out this level's outline, macros, keep-outs and pins
source flow/floorplan/$level.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Report the outline and its utilization
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%% now, %.1f%% expected when routed" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * ($cell_area * $synth_to_routed + $macro_area) / $core_area}]]

write_db $build/2_floorplan.odb
