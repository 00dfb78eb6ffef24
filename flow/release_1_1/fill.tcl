# Release 1.1: fill

set input patch
source flow/open.tcl
source flow/eco/kit_update.tcl

# Fill every gap again, with the taps where they stand
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/fill.odb
