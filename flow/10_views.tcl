# Block views

set input 8_detail_place
set block_views 1
source flow/open.tcl
file mkdir $build/views

# Write the abstract, and this corner's timing view of the placed block, in a
# session of its own; figures that rest on them are estimates until the block
# is routed
estimate_parasitics -placement
set name [string tolower $corner]
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $build/views/$design.lef }
write_timing_model -library_name ${design}_$name $build/views/${design}_$name.lib
