# Detailed route

set input 13_antenna
set stage_corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# Route on the level's layers and stop the run if it does not converge
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $build/reports/14_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations \
    -verbose 1

# Count what the router leaves
set markers [regexp -all {violation type:} [read [set report [open $build/reports/14_route_drc.rpt]]]]
close $report
set antennas [check_antennas -report_file $build/reports/14_antenna.rpt]
puts "route: $markers markers, $antennas antenna violations"

write_db $build/14_detail_route.odb

# Time the routed wires
time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
report_stage 14_detail_route
