# Routed block views

set input 17_final
set block_views 1
set clock_tree_built 1
source flow/open.tcl
file mkdir $build/routed_views

# Write the abstract, and this corner's timing view on the extracted wires,
# in a session of its own and with no driving cells on the ports, which the
# model would count into every arc
time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
set name [string tolower $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/routed_views/$design.lef

    # open the layers that carry only supply straps
    if {[llength $abstract_open_layers]} {
        puts [exec python3 scripts/open_abstract_layers.py --def $build/17_final.def \
            --lef $build/routed_views/$design.lef {*}$abstract_open_layers]
    }
}
write_timing_model -library_name ${design}_$name $build/routed_views/${design}_$name.lib
