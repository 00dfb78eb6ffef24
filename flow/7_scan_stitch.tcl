# Scan chain stitching by location

set input 6_global_place
source flow/open.tcl

set block [ord::get_db_block]

# Find the clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} { error "scan: no clock port found behind [$inst getName]" }
    dict lappend flops $clock $inst
}
foreach clock [dict keys $flops] {
    if {![dict exists $scan_chains $clock]} { error "scan: flops on $clock, which has no chain" }
}

foreach {clock ports} $scan_chains {
    set members [lsort -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} [dict get $flops $clock]]
    set count [llength $ports]
    set total [llength $members]

    for {set position 0} {$position < $count} {incr position} {
        set index [lindex $ports $position]

        # Take the next stripe of flops from west to east
        set first [expr {$position * $total / $count}]
        set last [expr {($position + 1) * $total / $count - 1}]
        set stripe [lrange $members $first $last]

        # Run north on the stripe's west half and back south on its east
        # half, so that the chain starts and ends at the south edge
        set half [expr {[llength $stripe] / 2}]
        set north [lsort -command {apply {{a b} {expr {[lindex [location $a] 1] - [lindex [location $b] 1]}}}} [lrange $stripe 0 [expr {$half - 1}]]]
        set south [lsort -decreasing -command {apply {{a b} {expr {[lindex [location $a] 1] - [lindex [location $b] 1]}}}} [lrange $stripe $half end]]
        set chain [concat $north $south]

        # Keep a synchronizer's first stage off the end of the chain
        while {[llength $chain] > 1} {
            set tail [lindex $chain end]
            set is_first_stage 0
            foreach pattern $sync_first_stages { if {[string match $pattern [$tail getName]]} { set is_first_stage 1 } }
            if {!$is_first_stage} break
            set chain [linsert [lrange $chain 0 end-1] 0 $tail]
        }

        # Wire scan_in, each flop's output to the next scan input, and the
        # last output to scan_out
        set in_port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan: no port pair for chain $index" }
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$index"]
            $in_port connect $net
        }
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set old [$out_port getNet]
        set driver ""
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        }
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            # Feed the port's buffer from the chain, and drop the tie behind it
            set buffer_input [[$driver getInst] findITerm A]
            set tie_net [$buffer_input getNet]
            $buffer_input connect $net
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                set tie [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        } else {
            $out_port disconnect
            if {$driver ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $old
            }
            $out_port connect $net
        }
        puts "scan: chain $index on $clock, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    }
}

write_db $build/7_scan_stitch.odb
