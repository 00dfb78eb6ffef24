# Timing repair on the routed wires of the grade

set input 14_detail_route
set stage_corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# Read the constraints again on the extracted wires, since the port budgets
# count from the register whose clock arrives nearest the mean
set_routing_layers -signal $signal_layers -clock $clock_layers
time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
report_stage 15_eco_start

# Repair setup on the extracted wires before hold. At the grade's period the
# routed wires leave a few paths short that the placed estimates passed,
# among them input paths padded for hold before the tree settled.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $build/reports/15_route_drc.rpt -verbose 1

# Count what the router leaves
set markers [regexp -all {violation type:} [read [set report [open $build/reports/15_route_drc.rpt]]]]
close $report
puts "eco: $markers markers"

write_db $build/15_eco.odb

time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
report_stage 15_eco
