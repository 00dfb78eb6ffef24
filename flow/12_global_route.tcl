# Global route

set input 11_cts
set stage_corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# Route on the level's layers, with capacity held back on each layer for the
# detailed router's vias and pin access
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/12_congestion.rpt -verbose

# Repair on the routes' parasitics, then legalize and route the changes
global_route -start_incremental
estimate_parasitics -global_routing
foreach sdc $flow_sdc { read_sdc $sdc }
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/12_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage 12_global_route

write_db $build/12_global_route.odb
