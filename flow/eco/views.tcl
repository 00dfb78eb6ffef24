# Kit update: block views

set input final
set block_views 1
set clock_tree_built 1
source flow/open.tcl
source flow/eco/kit_update.tcl
file mkdir $build/views

# Write the abstract, and this corner's timing view on the scaled wires, in a
# session of its own and with no driving cells on the ports, which the model
# would count into every arc
time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
set name [string tolower $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef

    # open the layers that carry only supply straps
    if {[llength $abstract_open_layers]} {
        puts [exec python3 scripts/open_abstract_layers.py --def $build/final.def \
            --lef $build/views/$design.lef {*}$abstract_open_layers]
    }
}
write_timing_model -library_name ${design}_$name $build/views/${design}_$name.lib
