# Kit update: swap banned cells

set input $::env(ECO_START)
set stage_corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/eco/kit_update.tcl

# Swap each banned instance for the same cell at another threshold, which has
# the same footprint and pins, the lower threshold first
set db [ord::get_db]
set swapped 0
set unmatched {}
foreach inst [[ord::get_db_block] getInsts] {
    set old [$inst getMaster]
    if {![dict exists $banned_set [$old getName]]} continue
    set new NULL
    foreach suffix {_ASAP7_75t_L _ASAP7_75t_R _ASAP7_75t_SL} {
        set name [regsub {_ASAP7_75t_(SL|L|R)$} [$old getName] $suffix]
        if {[dict exists $banned_set $name]} continue
        set candidate [$db findMaster $name]
        if {$candidate eq "NULL"} continue
        if {[$candidate getWidth] != [$old getWidth] || [$candidate getHeight] != [$old getHeight]} continue
        set new $candidate
        break
    }
    if {$new eq "NULL"} {
        lappend unmatched "[$inst getName] ([$old getName])"
        continue
    }
    $inst swapMaster $new
    puts "swap: [$inst getName] [$old getName] -> [$new getName]"
    incr swapped
}
puts "swap: $swapped banned instances swapped one for one"

# Stop on a banned cell without a twin, since only a resize could replace it
if {[llength $unmatched]} {
    puts "swap: no allowed cell of the same footprint for [llength $unmatched] instances"
    foreach item $unmatched { puts "  $item" }
    error "swap: banned instances without a one-for-one replacement"
}

write_db $build/swap.odb

# Time the start on the scaled wires
time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
report_stage eco_swap
