# Final layout

set input 16_fill
set stage_corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/report.tcl

# Write the database and the layout before extraction, which drops the
# router's patches
write_db $build/17_final.odb
write_def $build/17_final.def

# Write the netlist without fill and taps, which have no Liberty view and so
# are named by master
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $build/17_final.v

# Stream the layout with the cells' own layouts as instances
set lefs [concat $tech_lef $cell_lefs $macro_lefs $block_lefs]
exec klayout -zz -r flow/stream_gds.py -rd def_file=$build/17_final.def -rd top=$design \
    -rd out=$build/17_final.gds -rd tech=$layer_map_tech -rd lefs=$lefs \
    -rd gds=[concat $cell_gds $block_gds] -rd empty=$empty_layouts >@ stdout 2>@ stderr

# Time the functional mode as sign-off reads it, with scan held off
time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
read_sdc $mode_case_sdc
report_stage 17_final
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $build/reports/17_setup_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $build/reports/17_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/17_electrical.rpt
