# Antenna check and repair

set input 12_global_route
set stage_corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# Check the global routes against the technology's antenna rules, and repair
# what they find with bridges, which the detailed router lays
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations [check_antennas -report_file $build/reports/13_antenna.rpt]
puts "antenna: $violations violations on the global routes"
if {$violations > 0} {
    repair_antennas -jumper_only -ratio_margin $antenna_margin
    set violations [check_antennas -report_file $build/reports/13_antenna_repaired.rpt]
    puts "antenna: $violations violations after repair"
}

estimate_parasitics -global_routing
report_stage 13_antenna

write_db $build/13_antenna.odb
