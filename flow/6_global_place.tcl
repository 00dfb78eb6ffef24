# Global placement

set input 5_scan_swap
source flow/open.tcl

# Keep the cells thin in front of each macro's pin edge while they spread, so
# that the pins can be reached, then lift the limit for legalization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels {}
foreach inst [$block getInsts] {
    if {$macro_pin_channel <= 0 || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] in {MY R180}} {
        set region [list [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + $macro_pin_channel}] $uy]
    } else {
        set region [list [expr {$lx - $macro_halo - $macro_pin_channel}] $ly [expr {$lx - $macro_halo}] $uy]
    }
    lappend channels [create_blockage -region $region -max_density [expr {round(100 * $macro_pin_channel_density)}]]
}

global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_io
foreach channel $channels { odb::dbBlockage_destroy $channel }

# Lift the units' regions once they have been placed, so that repair buffers
# and legalization may use every row
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Buffer long and high-fanout nets, the scan enable among them
estimate_parasitics -placement
repair_design

write_db $build/6_global_place.odb

# Write the netlist for equivalence checking, with the scan flops in place
# and their chains still open
write_verilog $build/6_global_place.v
