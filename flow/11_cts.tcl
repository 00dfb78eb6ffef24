# Clock tree

set input 8_detail_place
set stage_corners {SS FF}
source flow/open.tcl
source flow/report.tcl

set block [ord::get_db_block]

# Take the memories' clock pins off the clock net, so that the tree builder
# balances the registers alone and does not build the memories a tree of
# their own, which it would clock well apart from the registers
set clock_net [[$block findBTerm [get_name [get_ports $clock_port]]] getNet]
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $macro_names} continue
    lappend memory_clock_pins $iterm
}
foreach iterm $memory_clock_pins { $iterm disconnect }
puts "cts: [llength $memory_clock_pins] memory clock pins held off the tree"

# Build the tree with strong buffers, estimated on a thick layer, with the
# tool's own bound on skew
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    {*}$clock_tree_options

# Give each memory a buffer of its own beside its clock pins, fed from the
# tree some levels above the nearest leaf buffer of the ungated tree. A
# memory's clock pin loads a leaf ten times as much as a register, so a
# shared leaf would run late and pull its registers with it. Clocking the
# memories somewhat ahead of the registers pays twice: their inputs need
# 50 ps of hold, and their outputs start the longest paths out of them.
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets {*}[buffered_nets $out] }
    }
    return $nets
}
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $memory_clock_pins]} {
    set leaves {}
    foreach net [buffered_nets $clock_net] {
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
        }
        if {$driver ne "" && $registers > 0} {
            set feed $driver
            for {set level 0} {$level < $memory_clock_levels} {incr level} {
                set upper [[[$feed findITerm A] getNet] getITerms]
                set next ""
                foreach iterm $upper { if {[$iterm isOutputSignal]} { set next [$iterm getInst] } }
                if {$next eq "" || ![string match BUF* [[$next getMaster] getName]]} break
                set feed $next
            }
            lappend leaves [list [[$feed findITerm A] getNet] [centre [$driver getBBox]]]
        }
    }
    if {![llength $leaves]} { error "cts: no leaf buffer found for the memories" }

    set memories {}
    foreach iterm $memory_clock_pins { dict lappend memories [[$iterm getInst] getName] $iterm }
    set dbu [$block getDbUnitsPerMicron]
    dict for {memory iterms} $memories {
        lassign [centre [[lindex $iterms 0] getBBox]] x y
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            lassign [lindex $leaf 1] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} { lassign [list $distance [lindex $leaf 0]] best_distance best }
        }
        foreach iterm $iterms { $iterm connect $best }
        set pins [lmap iterm $iterms { string cat $memory / [[$iterm getMTerm] getName] }]
        set side [expr {[[$block findInst $memory] getOrient] eq "MY" ? 1 : -1}]
        insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $pins \
            -location [list [expr {double($x) / $dbu + 2.0 * $side}] [expr {double($y) / $dbu}]] \
            -buffer_name memory_clock -net_name memory_clock]
        puts [format "cts: %s clocked from %s, whose leaf buffer stands %.1f um away" $memory [$best getName] [expr {$best_distance / double($dbu)}]]
    }
}

# Read the constraints again behind the tree, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach sdc $flow_sdc { read_sdc $sdc }
report_tree "after the tree"

# Repair setup, then hold with a margin at the fast corner, with plain
# buffers only
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree "after repair"
report_stage 11_cts

write_db $build/11_cts.odb
