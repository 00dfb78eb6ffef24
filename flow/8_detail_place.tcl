# Detailed placement

set input 7_scan_stitch
source flow/open.tcl

# Repair the new scan nets, then the setup paths, before legalizing
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/8_detail_place.odb
write_def $build/8_detail_place.def
