# Release 1.1: fill

set input patch
source flow/open.tcl
source flow/eco/kit_update.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the cells that are new, moved or resized against the released layout,
# by row
set released [dict create]
set fillers {}
set record [open $build/released_cells.txt]
foreach line [split [read $record] \n] {
    if {$line eq ""} continue
    lassign $line name master x y orient status
    if {[lsearch -exact $fill_cells $master] >= 0} {
        lappend fillers $line
    } else {
        dict set released $name [list $master $x $y]
    }
}
close $record
set changed_rows [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $released $name] && [dict get $released $name] eq [list [[$inst getMaster] getName] $x $y]} continue
    set box [$inst getBBox]
    dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put back each released filler that no such cell covers, with its name,
# master and place, so that the fill changes only beside the patch
set restored 0
foreach line $fillers {
    lassign $line name master x y orient status
    set fill_master [$db findMaster $master]
    if {$fill_master eq "NULL"} { error "fill: no cell $master" }
    set right [expr {$x + [$fill_master getWidth]}]
    set covered 0
    if {[dict exists $changed_rows $y]} {
        foreach span [dict get $changed_rows $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set covered 1 }
        }
    }
    if {$covered} continue
    set inst [odb::dbInst_create $block $fill_master $name]
    if {$inst eq "NULL"} { error "fill: $name exists" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
puts "fill: [llength $fillers] released fillers, $restored put back"

# Fill the gaps that are left
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/fill.odb
