# Timing at placement

set input 8_detail_place
source flow/open.tcl
file mkdir $build/reports

# Time the functional mode as sign-off reads it, with scan held off
read_sdc $mode_case_sdc
estimate_parasitics -placement

# Summarize slack by clock, and the cell mix
set block [ord::get_db_block]
set summary [open $build/reports/9_timing.txt w]
puts $summary "Placement, SS, ideal clocks, 5% OCV, $level"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $name] 0] slack]
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0 -path_group $name]
    set total 0.0
    foreach end $ends { set total [expr {$total + [get_property $end slack]}] }
    puts $summary [format "setup %-5s worst slack %8.1f ps  TNS %10.1f ps  failing ends %d" $name $worst $total [llength $ends]]
}

# Paths under set_max_delay (resets and crossings) form a group of their own
set bounded [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0 -path_group [list "path delay"]]
if {[llength $bounded]} {
    set worst [tcl::mathfunc::min {*}[lmap end $bounded { get_property $end slack }]]
    puts $summary [format "bounds worst slack %8.1f ps  failing ends %d" $worst [llength $bounded]]
} else {
    puts $summary "bounds none failing"
}
set hold [find_timing_paths -path_delay min -group_path_count 1]
puts $summary [format "hold  worst slack %.1f ps (before the clock tree and hold repair)" [get_property [lindex $hold 0] slack]]

set counts {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *TAPCELL* [$master getName]]} continue
    incr cells
    foreach {suffix vt} $vt_suffixes {
        if {[string match *$suffix [$master getName]]} { dict incr counts $vt }
    }
}
foreach {suffix vt} $vt_suffixes {
    set n [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    puts $summary [format "cells %-4s %7d  %5.1f%%" $vt $n [expr {100.0 * $n / $cells}]]
}
puts $summary "cells all  $cells"

# Group the late paths by the unit that each ends in, once for all paths and
# once for those that start at a register or macro
proc unit_table {summary title ends} {
    set units {}
    foreach end $ends {
        set to [get_full_name [get_property $end endpoint]]
        set from [get_full_name [get_property $end startpoint]]
        set unit [expr {[regexp {^([^./]+)[./]} $to -> name] ? $name : "(top)"}]
        set slack [get_property $end slack]
        if {![dict exists $units $unit]} { dict set units $unit [list $slack $from $to 0] }
        lassign [dict get $units $unit] worst worst_from worst_to count
        if {$slack < $worst} { lassign [list $slack $from $to] worst worst_from worst_to }
        dict set units $unit [list $worst $worst_from $worst_to [incr count]]
    }
    puts $summary "\n$title"
    foreach {unit entry} [lsort -stride 2 -real -index {1 0} $units] {
        lassign $entry slack from to count
        puts $summary [format "%-12s %8.1f ps %5d ends  %s -> %s" $unit $slack $count $from $to]
    }
}
set late [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $unit_slack]
unit_table $summary "Worst path by unit, ends under $unit_slack ps of slack" $late
set inner [lsearch -all -inline -not -exact -index 0 [lmap end $late { list [get_property [get_property $end startpoint] is_port] $end }] 1]
unit_table $summary "The same, from registers and macros only" [lmap pair $inner { lindex $pair 1 }]
close $summary

report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $build/reports/9_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/9_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/9_electrical.rpt
puts [read [open $build/reports/9_timing.txt]]
