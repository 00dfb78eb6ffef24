# Scan flop swap

set input 4_pdn
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan: no scan_en port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Replace each flop with its scan twin under the same name, on the same
# nets and in the same region, with the scan input left open for stitching
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]+x\d+)(_ASAP7_75t_\w+)$} $name -> kind vt]} continue
    if {![dict exists $scan_flop_map $kind]} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster [dict get $scan_flop_map $kind]$vt]
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} { $group addInst $scan_inst }
    incr swapped
}
if {[llength $kept]} { error "scan: [llength $kept] flops have no scan twin, such as [lindex $kept 0]" }
global_connect
puts "scan: $swapped flops swapped for scan flops"

write_db $build/5_scan_swap.odb
