# Timing with added coupling

# Run in OpenSTA (sta) from the repository root, one mode and corner a
# session. The COUPLING_* variables of the environment name the level, mode,
# corner, netlist, parasitics and output stem, and LANE_VIEW_DIR the lane's
# timing views for the top. COUPLING_SETTINGS and COUPLING_SDC_DIR name the
# settings and constraints folder in place of the level's own, and
# COUPLING_PERIOD the functional sclk period to hold the constraints to.
set start [clock seconds]
proc say {text} {
    puts "coupling: \[[expr {[clock seconds] - $::start}] s\] $text"
    flush stdout
}
proc fail {text} {
    puts "coupling: FAIL: $text"
    exit 1
}

# Read the kit's settings first, since its loops leave corner set
source flow/settings/kit.tcl

# Read and check the settings
foreach name {COUPLING_LEVEL COUPLING_MODE COUPLING_CORNER COUPLING_NETLIST COUPLING_SPEF COUPLING_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level $::env(COUPLING_LEVEL)
set mode $::env(COUPLING_MODE)
set corner $::env(COUPLING_CORNER)
if {$level ni {bgcal bgcal_lane}} { fail "COUPLING_LEVEL is $level, not bgcal or bgcal_lane" }
if {$mode ni {func shift}} { fail "COUPLING_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}} { fail "COUPLING_CORNER is $corner, not SS or FF" }
set settings $level
if {[info exists ::env(COUPLING_SETTINGS)] && $::env(COUPLING_SETTINGS) ne ""} { set settings $::env(COUPLING_SETTINGS) }
source flow/settings/$settings.tcl
set extra_sdc [expr {[info exists ::env(COUPLING_EXTRA_SDC)] ? $::env(COUPLING_EXTRA_SDC) : ""}]
set sdc_dir constraints/$level
if {[info exists ::env(COUPLING_SDC_DIR)] && $::env(COUPLING_SDC_DIR) ne ""} { set sdc_dir $::env(COUPLING_SDC_DIR) }
set period [expr {[info exists ::env(COUPLING_PERIOD)] ? $::env(COUPLING_PERIOD) : ""}]
if {$period ne "" && (![string is double -strict $period] || $period <= 0)} {
    fail "COUPLING_PERIOD is $period, not a period in ns"
}
set sdc_files [list $sdc_dir/$mode.sdc $sdc_dir/${mode}_case.sdc]
set libs [concat $corner_libs($corner) $macro_libs $corner_block_libs($corner)]
set files [concat $libs $sdc_files [list $::env(COUPLING_NETLIST) $::env(COUPLING_SPEF)]]
if {$extra_sdc ne ""} { lappend files $extra_sdc }
foreach path $files {
    if {![file exists $path]} { fail "missing $path" }
}
set out $::env(COUPLING_OUT)
file mkdir [file dirname $out]
say "$level, $mode mode, $corner, parasitics from $::env(COUPLING_SPEF)"

# Read the views and link the level
foreach lib $libs { read_liberty $lib }
read_verilog $::env(COUPLING_NETLIST)
link_design $design

# Read the parasitics, then the constraints behind the clock tree, so that the
# port budgets count from the registers' mean clock arrival on these wires
read_spef $::env(COUPLING_SPEF)
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]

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

if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
    say "read $extra_sdc"
}
say "read [join $sdc_files { and }]"

# Check that both edges of a clock reach every register
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            lappend unclocked [get_full_name $pin]
            break
        }
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] of [llength $clock_pins] registers have no clock arrival in the $mode mode,\
        such as [lindex $unclocked 0]"
}
say "a clock reaches all [llength $clock_pins] registers"

# Name the registers that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "coupling: port budgets of [lindex [split $key ,] 0] count from [join [lrange [split $key ,] 1 end] ,]"
}

# Report the worst setup and hold path, and every endpoint's worst slack
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $paths]} { fail "no timed $check path" }
    set listing [open $out.$check.txt w]
    foreach path $paths {
        puts $listing [format "%.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $listing
    set worst [lindex $paths 0]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    puts [format "coupling: worst %s %.2f ps, %s to %s, %d endpoints" $check [get_property $worst slack] \
        $from $to [llength $paths]]
    report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 2 > $out.$check.rpt
}
say "reports in $out.*"
