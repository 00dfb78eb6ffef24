# Kit update: final layout

set input fill
set stage_corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/eco/kit_update.tcl

# Take the lanes' layouts from their own kit update
if {[llength $block_gds]} { set block_gds [list $lane_build/final.gds] }

# Write the database and the layout before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def

# Write the netlist without fill and taps, which have no Liberty view
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $build/final.v

# Stream the layout with the cells' own layouts as instances
set lefs [concat $tech_lef $cell_lefs $macro_lefs $block_lefs]
exec klayout -zz -r flow/stream_gds.py -rd def_file=$build/final.def -rd top=$design \
    -rd out=$build/final.gds -rd tech=$layer_map_tech -rd lefs=$lefs \
    -rd gds=[concat $cell_gds $block_gds] -rd empty=$empty_layouts >@ stdout 2>@ stderr

# Time the functional mode on the scaled wires, with scan held off
time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
read_sdc $mode_case_sdc
report_stage eco_final
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $build/reports/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $build/reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
