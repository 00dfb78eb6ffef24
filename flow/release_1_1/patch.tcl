# Release 1.1: functional patch of the released layout

set input $::env(ECO_START)
set stage_corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/eco/kit_update.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set patch_file $::env(ECO_PATCH)
set prefix $::env(ECO_PREFIX)

# Time the released layout on the scaled wires
set_routing_layers -signal $signal_layers -clock $clock_layers
time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
report_stage patch_start

# Note each cell's master and each net's pins before the patch
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Note the released layout's cells, so that the fill stage can put back
# every filler that no new or resized cell covers; then take the fill out
set record [open $build/released_cells.txt w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
close $record
remove_fillers
global_route -start_incremental

# Helpers of the generated patch
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "patch: no cell $name" }
    if {[dict exists $::banned_set $name]} { error "patch: $name is banned" }
    return $master
}

proc cell_function {master_name} {
    return [regsub {(x[0-9]+(p[0-9]+)?)?_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "patch: net $name exists" }
    $net setSigType SIGNAL
    return $net
}

# Net of a reference from the patch: a constant, a port, a pin of a kept
# register or memory, or a net that the patch made
set patch_nets [dict create]
set tie_nets [dict create]
proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        const {
            if {![dict exists $::tie_nets $name]} {
                set master [find_master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
                set inst [odb::dbInst_create $::block $master "${::prefix}tie$name"]
                set net [new_net "${::prefix}tie${name}_net"]
                [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
                dict set ::tie_nets $name $net
            }
            return [dict get $::tie_nets $name]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "patch: no port $name" }
            return [$bterm getNet]
        }
        pin {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error "patch: no instance $name in the released layout" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "patch: $name/$pin is not connected" }
            return [$iterm getNet]
        }
        net {
            if {![dict exists $::patch_nets $name]} { error "patch: net $name is used before it is made" }
            return [dict get $::patch_nets $name]
        }
    }
    error "patch: unknown reference $reference"
}

# Reuse a kept cell of the same function on the same input nets, or add one
set added_cells {}
set reused 0
proc eco_cell {name master_name pins} {
    set inputs [dict create]
    set outputs [dict create]
    set master [find_master $master_name]
    dict for {pin reference} $pins {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} { error "patch: $master_name has no pin $pin" }
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set outputs $pin [lindex $reference 1]
        } else {
            dict set inputs $pin [resolve $reference]
        }
    }

    # look for a twin among the loads of the first input
    set function [cell_function $master_name]
    set first [lindex [dict values $inputs] 0]
    foreach iterm [$first getITerms] {
        set other [$iterm getInst]
        if {[cell_function [[$other getMaster] getName]] ne $function} continue
        if {[string match "${::prefix}*" [$other getName]]} continue
        set same 1
        dict for {pin net} $inputs {
            set other_iterm [$other findITerm $pin]
            if {$other_iterm eq "NULL" || [$other_iterm getNet] ne $net} { set same 0 }
        }
        dict for {pin patch_net} $outputs {
            set other_iterm [$other findITerm $pin]
            if {$other_iterm eq "NULL" || [$other_iterm getNet] eq "NULL"} { set same 0 }
        }
        if {!$same} continue
        dict for {pin patch_net} $outputs {
            dict set ::patch_nets $patch_net [[$other findITerm $pin] getNet]
        }
        incr ::reused
        return
    }

    # add the cell
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} { error "patch: instance $name exists" }
    dict for {pin net} $inputs { [$inst findITerm $pin] connect $net }
    dict for {pin patch_net} $outputs {
        set net [new_net $patch_net]
        [$inst findITerm $pin] connect $net
        dict set ::patch_nets $patch_net $net
    }
    lappend ::added_cells $inst
}

# Add a register that the release 1.0 layout lacks, as a scan flop with its
# output net; its clock, scan and data pins are joined below
set new_registers {}
proc eco_new_register {name master_name clock output} {
    set inst [odb::dbInst_create $::block [find_master $master_name] $name]
    if {$inst eq "NULL"} { error "patch: register $name exists" }
    set net [new_net $output]
    [$inst findITerm QN] connect $net
    dict set ::patch_nets $output $net
    lappend ::new_registers [list $inst $clock]
    lappend ::added_cells $inst
}

# Join a register's data pin to its new cone
set old_data_nets {}
proc eco_register_data {name reference} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "patch: no register $name" }
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::old_data_nets $old
    }
    $iterm connect [resolve $reference]
}

source $patch_file
puts "patch: [llength $added_cells] cells added, $reused reused from the released layout,\
    [llength $new_registers] new registers"

# Put each added cell at the mean place of the drivers of its inputs and the
# loads of its outputs, repeated so that cells joined only to added cells
# follow them
set places [dict create]
proc joined_places {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] > 64} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue

            # an input sits by its driver, an output by its loads
            if {$output == [$other isOutputSignal]} continue
            if {[dict exists $::places [$other_inst getName]]} {
                lappend points [dict get $::places [$other_inst getName]]
            } elseif {[$other_inst isPlaced]} {
                lappend points [centre $other_inst]
            }
        }
    }
    return $points
}
proc estimate_places {} {
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $::added_cells {
            set points [joined_places $inst]
            if {![llength $points]} continue
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set ::places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
estimate_places

# Take each input of an added cell from the buffered copy of its net that is
# driven nearest to the cell, so that the buffer trees of the released layout
# serve the new loads too
proc buffered_copies {net} {
    set found [list $net]
    set index 0
    while {$index < [llength $found] && [llength $found] < 64} {
        set current [lindex $found $index]
        incr index
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
            }
        }
    }
    return $found
}
set moved_inputs 0
foreach inst $added_cells {
    if {![dict exists $places [$inst getName]]} continue
    lassign [dict get $places [$inst getName]] x y
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set best $net
        set best_distance ""
        foreach candidate [buffered_copies $net] {
            set driver [driver_of $candidate]
            if {$driver eq "NULL"} continue
            if {[string match "${::prefix}*" [[$driver getInst] getName]]} continue
            lassign [centre [$driver getInst]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_inputs
        }
    }
}
puts "patch: $moved_inputs inputs taken from a nearer buffered copy of their net"
estimate_places

# Remove the gates that no longer drive anything, from the old data nets back
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { return 1 } }
    return 0
}
set removed_cells {}
set work $old_data_nets
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[has_loads $net]} continue
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DLL|ICG|fake|bgcal)} $master]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set busy 1 }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input isSpecial]} continue
            if {![$iterm isOutputSignal]} { lappend work $input }
        }
        lappend removed_cells "[$inst getName] $master"
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "patch: [llength $removed_cells] dead cells removed"
foreach item $removed_cells { puts "  removed $item" }

# Clock each new register from the nearest flop on the same clock with no
# gate between, and stitch it into that flop's chain after it
proc ungated_clock {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}
set stitched {}
foreach item $new_registers {
    lassign $item register clock
    if {![dict exists $places [$register getName]]} { error "patch: no place found for [$register getName]" }
    lassign [dict get $places [$register getName]] x y
    set neighbours {}
    foreach inst [$block getInsts] {
        if {$inst eq $register || ![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [centre $inst] ix iy
        lappend neighbours [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
    }
    set chosen ""
    foreach pair [lsort -integer -index 0 $neighbours] {
        set inst [lindex $pair 1]
        if {[ungated_clock [$inst findITerm CLK]] ne $clock} continue
        set output [[$inst findITerm QN] getNet]
        set next {}
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm }
        }
        if {[llength $next] != 1} continue
        set chosen [list $inst [lindex $next 0]]
        break
    }
    if {$chosen eq ""} { error "patch: no flop on $clock to stitch [$register getName] after" }
    lassign $chosen previous next_si
    [$register findITerm CLK] connect [[$previous findITerm CLK] getNet]
    [$register findITerm SE] connect [[$previous findITerm SE] getNet]
    [$register findITerm SI] connect [[$previous findITerm QN] getNet]
    $next_si disconnect
    $next_si connect [[$register findITerm QN] getNet]
    lappend stitched "[$register getName] after [$previous getName], before [[$next_si getInst] getName]"
    puts "patch: [$register getName] clocked and stitched after [$previous getName]"
}

# Place the added cells, then legalize them with every kept cell locked
foreach inst $added_cells {
    if {![dict exists $places [$inst getName]]} { error "patch: no place found for [$inst getName]" }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added_cells $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Where the calling stage sets eco_fence, hold every cell and net that the
# patch neither added nor joined, so that the repairs below work on the
# patch's own paths and leave the rest of the released layout as it was
# signed off
set fenced_insts {}
set fenced_nets {}
if {[info exists eco_fence] && $eco_fence} {
    set open_insts [dict create]
    set open_nets [dict create]
    foreach inst $added_cells {
        dict set open_insts [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set open_nets [[$iterm getNet] getName] 1 }
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $open_insts [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend fenced_insts $inst
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $open_nets [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend fenced_nets $net
    }
    puts "patch: [llength $fenced_insts] cells and [llength $fenced_nets] nets held for the repairs"
}

# Repair slew and capacitance, then setup and hold, with the allowed cells;
# the flow's constraints leave scan_en free, so shift paths are repaired too
set patched [dict create]
foreach inst [$block getInsts] { dict set patched [$inst getName] [[$inst getMaster] getName] }
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $hold_buffer_percent

# Legalize with every cell of the patched layout locked, so that only repair
# cells and resized cells move
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $patched $name]} continue
    if {[dict get $patched $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst $fenced_insts { $inst setDoNotTouch 0 }
foreach net $fenced_nets { $net setDoNotTouch 0 }

# Count what changed against the released layout, and clear the wires of every
# net whose pins changed or that reaches an added or resized cell
set added {}
set resized {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added "$name [[$inst getMaster] getName]"
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend resized "$name [dict get $before $name] [[$inst getMaster] getName]"
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    dict set changed_nets $name $net
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set removed [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}]
puts "patch: [llength $added] cells added, $removed removed, [llength $resized] resized against the released layout,\
    [dict size $changed_nets] nets to route again"

# Write the change list beside the database
set record [open $build/patch_changes.txt w]
puts $record "# Cells added, removed and resized against the released layout, and scan stitching"
foreach item $added { puts $record "added $item" }
foreach item $removed_cells { puts $record "removed $item" }
foreach item $resized { puts $record "resized $item" }
foreach item $stitched { puts $record "stitched $item" }
close $record

# Route the nets that changed
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $build/reports/patch_route_drc.rpt -verbose 1
set markers [regexp -all {violation type:} [read [set report [open $build/reports/patch_route_drc.rpt]]]]
close $report
set antennas [check_antennas -report_file $build/reports/patch_antenna.rpt]
puts "patch: $markers route markers, $antennas antenna violations"

write_db $build/patch.odb

time_extracted_wires
foreach sdc $flow_sdc { read_sdc $sdc }
report_stage patch
