# Fill

set input 15_eco
source flow/open.tcl

# Fill every gap in the rows, and keep the taps where they stand
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/16_fill.odb
