# Stage reports

# Count the clock tree's skew and latency at each corner
proc report_tree {title} {
    puts "tree: $title"
    foreach scene [sta::scenes] {
        report_clock_skew -scenes [$scene name] -digits 1
        report_clock_latency -scenes [$scene name] -digits 1
    }
}

# Sum up the rising clock arrival at the flops, midway between early and
# late as the port budgets count it, and the widest early to late spread
proc register_clock_spread {scene} {
    if {![info exists ::clock_tree_built]} { return "registers $scene: ideal clocks" }
    set middles {}
    set earliest 1e30
    set latest -1e30
    foreach pin [all_registers -clock_pins] {
        if {![string match SDF* [get_property [get_property $pin instance] ref_name]]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
        lappend middles [expr {($early + $late) / 2}]
        if {$early < $earliest} { set earliest $early }
        if {$late > $latest} { set latest $late }
    }
    if {![llength $middles]} { return "registers $scene: no clock arrival found" }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    format "registers %s: %d flops, clock arrival %.1f to %.1f ps (mean %.1f), early to late %.1f ps" \
        $scene [llength $middles] [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $mean \
        [expr {$latest - $earliest}]
}

# Classify a cell by its master: memory, tap, fill, hold buffer or logic
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return memory }
    if {[string match TAPCELL* $name]} { return tap }
    if {[regexp {^(FILLER|DECAP)} $name]} { return fill }
    if {[regexp $::hold_buffer_pattern [$inst getName]]} { return hold }
    return logic
}

# Write the stage's figures: slack by corner, cells, threshold mix, hold
# buffers and utilization
proc report_stage {stage} {
    global build vt_suffixes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    file mkdir $build/reports
    set out [open $build/reports/$stage.txt w]
    puts $out "$stage, [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"

    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {side delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            set total [total_negative_slack -$delay -scene $name]
            puts $out [format "%-5s %-2s worst %8.1f ps  total %10.1f ps" $side $name $worst $total]
        }
    }

    set area {}
    set count {}
    set vt_count {}
    foreach inst [$block getInsts] {
        set kind [cell_kind $inst]
        set master [$inst getMaster]
        dict incr count $kind
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] + $cell_area : $cell_area}]
        if {$kind in {logic hold}} {
            foreach {suffix vt} $vt_suffixes {
                if {[string match *$suffix [$master getName]]} { dict incr vt_count $vt }
            }
        }
    }
    foreach kind {logic hold tap fill memory} {
        if {![dict exists $count $kind]} { dict set count $kind 0; dict set area $kind 0.0 }
    }
    set cells [expr {[dict get $count logic] + [dict get $count hold]}]
    set cell_area [expr {[dict get $area logic] + [dict get $area hold]}]
    puts $out [format "cells %d (%.1f um2), of which hold buffers %d (%.1f um2, %.2f%% of cell area)" \
        $cells $cell_area [dict get $count hold] [dict get $area hold] [expr {100.0 * [dict get $area hold] / $cell_area}]]
    foreach {suffix vt} $vt_suffixes {
        set n [expr {[dict exists $vt_count $vt] ? [dict get $vt_count $vt] : 0}]
        puts $out [format "cells %-4s %6d  %5.1f%%" $vt $n [expr {100.0 * $n / $cells}]]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $out [format "taps %d (%.1f um2), fill %d (%.1f um2), memories %.1f um2, core %.1f um2" \
        [dict get $count tap] [dict get $area tap] [dict get $count fill] [dict get $area fill] [dict get $area memory] $core_area]
    puts $out [format "utilization %.1f%% (cells, taps and memories over the core)" \
        [expr {100.0 * ($cell_area + [dict get $area tap] + [dict get $area memory]) / $core_area}]]
    foreach scene [sta::scenes] {
        puts $out [register_clock_spread [$scene name]]
    }
    foreach scene [sta::scenes] {
        with_output_to_variable skew { report_clock_skew -scenes [$scene name] -digits 1 }
        with_output_to_variable latency { report_clock_latency -scenes [$scene name] -digits 1 }
        puts $out "clock [$scene name]\n$skew$latency"
    }
    close $out
    puts [read [set file [open $build/reports/$stage.txt]]]
    close $file
}
