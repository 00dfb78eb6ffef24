# Flat timing across the hierarchy

# Run in OpenSTA (sta) from the repository root, one mode and corner a session,
# because a session with several corners mixes their clock latencies. The
# FLAT_* variables of the environment name the mode, corner, netlists,
# parasitics, clock state, the top's constraints folder and the functional
# sclk period to hold them to, as checks.mk sets them.

set start [clock seconds]
proc say {text} {
    puts "flat: \[[expr {[clock seconds] - $::start}] s\] $text"
    flush stdout
}
proc fail {text} {
    puts "flat: FAIL: $text"
    puts "0 passed, 1 failed"
    exit 1
}

# Read the kit's settings first, since its loops leave corner and name set
source flow/settings/kit.tcl

# Read and check the settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_LANE FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tree [expr {[info exists ::env(FLAT_TREE)] && $::env(FLAT_TREE) eq "1"}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set lane_spef [expr {[info exists ::env(FLAT_LANE_SPEF)] ? $::env(FLAT_LANE_SPEF) : ""}]
if {$mode ni {func shift}} { fail "FLAT_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}} { fail "FLAT_CORNER is $corner, not SS or FF" }
if {($top_spef eq "") != ($lane_spef eq "")} { fail "give the parasitics of both levels or of neither" }
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
set sdc_dir constraints/bgcal
if {[info exists ::env(FLAT_SDC_DIR)] && $::env(FLAT_SDC_DIR) ne ""} { set sdc_dir $::env(FLAT_SDC_DIR) }
set period [expr {[info exists ::env(FLAT_PERIOD)] ? $::env(FLAT_PERIOD) : ""}]
if {$period ne "" && (![string is double -strict $period] || $period <= 0)} {
    fail "FLAT_PERIOD is $period, not a period in ns"
}
set files [list $::env(FLAT_TOP) $::env(FLAT_LANE) $sdc_dir/$mode.sdc $sdc_dir/${mode}_case.sdc]
if {$extra_sdc ne ""} { lappend files $extra_sdc }
if {$top_spef ne ""} { lappend files $top_spef $lane_spef }
foreach path $files {
    if {![file exists $path]} { fail "missing $path" }
}
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set out $::env(FLAT_OUT)
file mkdir $out
set stem ${mode}_[string tolower $corner]
set estimate [expr {$top_spef eq "" || !$tree}]
say "$mode mode, $check at $corner, [expr {$top_spef eq "" ? "no parasitics" : "parasitics from $top_spef and $lane_spef"}],\
    [expr {$tree ? "propagated clocks" : "ideal clocks"}]"

# Read the timing views of the corner, the memories' last
foreach lib [concat $corner_libs($corner) $macro_libs] { read_liberty $lib }

# Link the top with the lane's netlist under every lane instance
read_verilog $::env(FLAT_LANE)
read_verilog $::env(FLAT_TOP)
link_design bgcal
set lanes [get_cells u_lane*]
if {[llength $lanes] != 8} { fail "[llength $lanes] lane instances, not 8" }
say "linked bgcal with [llength $lanes] lanes"

# Read each instance's parasitics
if {$top_spef ne ""} {
    read_spef $top_spef
    foreach lane $lanes { read_spef -path [get_full_name $lane] $lane_spef }
    say "read the parasitics of the top and of [llength $lanes] lanes"
}

# Read the top's constraints. Behind a tree the port budgets count from the
# registers' mean clock arrival.
if {$tree} { set ::clock_tree_built 1 }
read_sdc $sdc_dir/$mode.sdc
read_sdc $sdc_dir/${mode}_case.sdc
if {$tree} { set_propagated_clock [all_clocks] }

# Derate the memories inside the lanes by 10%, as the lane's constraints do,
# since their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
say "read $sdc_dir/$mode.sdc and ${mode}_case.sdc"

# Check that the functional constraints clock sclk at the period given, so
# that a grade is never timed with another release's constraints
if {$period ne ""} {
    set sclk_period [get_property [get_clocks sclk] period]
    if {$mode ne "func"} {
        say "sclk at [format %.1f $sclk_period] ps in the shift mode, the functional period is checked in the func mode"
    } elseif {abs($sclk_period - 1000.0 * $period) > 0.5} {
        fail "$sdc_dir/$mode.sdc clocks sclk at [format %.1f $sclk_period] ps, not at the given $period ns"
    } else {
        say "sclk at [format %.1f $sclk_period] ps, the period given"
    }
}

# Hold the scan flops' own scan enables at 1 in the shift mode, and leave the
# clock gates' test enables free. The kit's clock gate view gives an enabled
# gate a falling arc only, and once a held test enable makes that condition
# true, OpenSTA drops the gate's unconditional arc, which carries the rise.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach cell [all_registers -cells] { set register([get_full_name $cell]) 1 }
    set scan_enables {}
    foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
        if {[info exists register([get_full_name [get_cells -of_objects $pin]])]} { lappend scan_enables $pin }
    }
    set_case_analysis 1 $scan_enables
    say "held the scan enables of [llength $scan_enables] registers at 1, the clock gates' test enables free"
}

# Read the extra constraints of a test case
if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
    say "read $extra_sdc"
}

# Count the timed endpoints and report the worst path of all, for comparison
set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
foreach path $paths { set endpoint([get_full_name [get_property $path endpoint]]) 1 }
puts "flat: note: worst $check slack of every path $worst ps, [array size endpoint] endpoints timed"
unset -nocomplain endpoint paths
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 > $out/${stem}_worst.rpt

# Report the worst paths across the lane boundary, each way
set failures 0
set items 0
set boundary_in [get_pins -of_objects $lanes -filter "direction == input"]
set boundary_out [get_pins -of_objects $lanes -filter "direction == output"]
set report $out/$stem.rpt
file delete -force $report
set registers [all_registers]
foreach {way pins} [list "into the lanes" $boundary_in "out of the lanes" $boundary_out] {
    foreach {kind limits} [list "from any start" {} "between registers" [list -from $registers -to $registers]] {
        set paths [find_timing_paths -path_delay $delay {*}$limits -through $pins -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} { fail "no timed path $way $kind" }
        set worst [get_property [lindex $paths 0] slack]
        set from [get_full_name [get_property [lindex $paths 0] startpoint]]
        set to [get_full_name [get_property [lindex $paths 0] endpoint]]
        set ok [expr {$worst >= 0}]
        incr items
        if {!$ok} { incr failures }
        puts "flat: [expr {$ok ? "pass" : "FAIL"}]: $check $way $kind, worst slack [format %.1f $worst] ps, $from to $to"
        report_checks -path_delay $delay {*}$limits -through $pins -group_path_count 10 -format end >> $report
        report_checks -path_delay $delay {*}$limits -through $pins -group_path_count 2 -fields {slew capacitance} \
            -digits 1 >> $report
    }
}

# Check that both edges of a clock reach every register of both levels
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${delay}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            lappend unclocked [get_full_name $pin]
            break
        }
    }
}
incr items
if {[llength $unclocked]} {
    incr failures
    puts "flat: FAIL: [llength $unclocked] of [llength $clock_pins] registers have no clock arrival in the $mode mode,\
        such as [lindex $unclocked 0]"
} else {
    puts "flat: pass: a clock reaches all [llength $clock_pins] registers in the $mode mode"
}

# Measure sclk's arrival at every register of both levels, memories left out
if {$tree} {
    set arrivals {}
    foreach pin [all_registers -clock sclk -clock_pins -edge_triggered] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_${delay}_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {[llength $arrivals] < 1000} { fail "sclk arrives at only [llength $arrivals] registers" }
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set spread [expr {$late - $early}]
    set in_lanes [llength [lsearch -all -glob -index 1 $arrivals u_lane*]]
    set listing [open $out/${stem}_sclk_arrival.txt w]
    foreach entry $sorted { puts $listing [format "%9.1f %s" {*}$entry] }
    close $listing
    report_clock_skew -$check -digits 1 > $out/${stem}_skew.rpt
    report_clock_latency -clocks sclk -digits 1 >> $out/${stem}_skew.rpt
    set ok [expr {$spread <= 100.0}]
    incr items
    if {!$ok} { incr failures }
    puts "flat: [expr {$ok ? "pass" : "FAIL"}]: sclk skew [format %.1f $spread] ps over [llength $arrivals] registers\
        ([expr {[llength $arrivals] - $in_lanes}] top, $in_lanes in lanes), at most 100 ps:\
        earliest [format %.1f $early] ps at $early_pin, latest [format %.1f $late] ps at $late_pin"
} else {
    set registers [llength [all_registers -clock sclk -edge_triggered]]
    puts "flat: open: sclk skew not measured, since the clocks are ideal before the trees ($registers sclk registers)"
}

if {$estimate} { puts "flat: note: estimates, since parasitics or clock trees are missing" }
say "paths in $out/$stem.rpt"
puts "[expr {$items - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
