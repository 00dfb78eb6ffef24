# Detailed placement

set input 7_scan_stitch
source flow/open.tcl

# Put a buffer on every switching port where the level asks for it, kept
# from later repair, then repair the new scan nets and the setup paths
# before legalizing
estimate_parasitics -placement
if {[info exists port_buffer] && $port_buffer ne ""} {
    foreach inst [[ord::get_db_block] getInsts] { set placed([$inst getName]) 1 }
    buffer_ports -inputs -outputs -buffer_cell $port_buffer
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists placed([$inst getName])]} { set_dont_touch [get_cells [$inst getName]] }
    }
}
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/8_detail_place.odb
write_def $build/8_detail_place.def
