# Open a stage

source flow/settings/kit.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set level $::env(LEVEL)
source flow/settings/$level.tcl
set build $::env(BUILD_DIR)

# Read one corner's timing views, the slow one unless named, and the
# memories' and blocks' last
foreach lib $corner_libs($corner) { read_liberty $lib }
foreach lib [concat $macro_libs $block_libs] { read_liberty $lib }

# Read the previous stage, or the netlist
if {$input eq "netlist"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs $block_lefs] { read_lef $lef }
    read_verilog $build/1_synth.v
    link_design $design
} else {
    read_db $build/$input.odb
}

# Read the flow's constraints and wire values
foreach sdc $flow_sdc { read_sdc $sdc }
source $rc_script
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
