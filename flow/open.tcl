# Open a stage

source flow/settings/kit.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set level $::env(LEVEL)
source flow/settings/$level.tcl
set build $::env(BUILD_DIR)

# Read one corner's timing views, the slow one unless named, and the
# memories' and blocks' last
if {[info exists stage_corners]} {
    define_corners {*}$stage_corners
    foreach stage_corner $stage_corners {
        foreach lib [concat $corner_libs($stage_corner) $macro_libs $corner_block_libs($stage_corner)] {
            read_liberty -corner $stage_corner $lib
        }
    }
} else {
    foreach lib $corner_libs($corner) { read_liberty $lib }
    foreach lib [concat $macro_libs $block_libs] { read_liberty $lib }
}

# Read the previous stage, or the netlist
if {$input eq "netlist"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs $block_lefs] { read_lef $lef }
    read_verilog $build/1_synth.v
    link_design $design
} else {
    read_db $build/$input.odb
}

# Read the flow's constraints and wire values. A stage behind the clock tree
# sets clock_tree_built first, so that the port budgets count from the
# registers' mean clock arrival.
foreach sdc $flow_sdc { read_sdc $sdc }
if {[info exists clock_tree_built] && $clock_tree_built} { set_propagated_clock [all_clocks] }
source $rc_script
if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }

# Read the place-and-route tool's own options for the steps that OpenROAD's
# commands leave open, where the make flow names a file of them
set clock_tree_options {}
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)] && $::env(LAYOUT_TOOL_OPTIONS) ne ""} {
    source $::env(LAYOUT_TOOL_OPTIONS)
}

# Extract the routed wires and hand them to the timer through a SPEF file
proc time_extracted_wires {} {
    global build extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/extracted.spef
    read_spef $build/extracted.spef
}
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
