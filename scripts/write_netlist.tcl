# Netlist from a layout

# Run in OpenROAD with LEVEL, DEF_FILE and NETLIST set. The flow's databases
# are written by the router in a newer format than OpenROAD reads, so the
# netlist is taken from the level's DEF with the kit's and the lane's LEFs.
foreach name {LEVEL DEF_FILE NETLIST} {
    if {![info exists ::env($name)]} { error "netlist: $name is not set" }
}
set level $::env(LEVEL)
source flow/settings/kit.tcl
set corner SS
source flow/settings/$level.tcl

# Read the physical views and the layout
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
    if {![file exists $lef]} { error "netlist: missing $lef" }
    read_lef $lef
}
if {![file exists $::env(DEF_FILE)]} { error "netlist: missing $::env(DEF_FILE)" }
read_def $::env(DEF_FILE)

# Write it with taps and fill, which the cell models give as empty modules
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "netlist: $level from $::env(DEF_FILE) to $::env(NETLIST)"
