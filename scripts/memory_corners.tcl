# Memory paths of the lane at one corner

# Run in OpenSTA (sta) from the repository root, one mode and corner a session.
# scripts/memory_corners.py sets the MEMORY_* variables of the environment and
# reads the lines that start with "memory:". MEMORY_SDC_DIR names the lane's
# constraints folder, MEMORY_PERIOD the functional sclk period to hold them
# to, and MEMORY_PATHS the named paths, one "name, pins, endpoints" a line
# with tabs between.

set start [clock seconds]
proc say {text} {
    puts "memory: \[[expr {[clock seconds] - $::start}] s\] $text"
    flush stdout
}
proc fail {text} {
    puts "memory: FAIL: $text"
    exit 1
}

# Read the kit's settings first, since its loops leave corner and name set
source flow/settings/kit.tcl

# Read and check the settings
foreach name {MEMORY_MODE MEMORY_CORNER MEMORY_NETLIST MEMORY_LIBS MEMORY_OUT MEMORY_LABEL MEMORY_EXPECT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MEMORY_MODE)
set corner $::env(MEMORY_CORNER)
set label $::env(MEMORY_LABEL)
set memory_libs $::env(MEMORY_LIBS)
set spef [expr {[info exists ::env(MEMORY_SPEF)] ? $::env(MEMORY_SPEF) : ""}]
set extra_sdc [expr {[info exists ::env(MEMORY_EXTRA_SDC)] ? $::env(MEMORY_EXTRA_SDC) : ""}]
set sdc_dir constraints/bgcal_lane
if {[info exists ::env(MEMORY_SDC_DIR)] && $::env(MEMORY_SDC_DIR) ne ""} { set sdc_dir $::env(MEMORY_SDC_DIR) }
set period [expr {[info exists ::env(MEMORY_PERIOD)] ? $::env(MEMORY_PERIOD) : ""}]
set named_paths [expr {[info exists ::env(MEMORY_PATHS)] ? $::env(MEMORY_PATHS) : ""}]
if {$mode ni {func shift}} { fail "MEMORY_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}} { fail "MEMORY_CORNER is $corner, not SS or FF" }
if {$period ne "" && (![string is double -strict $period] || $period <= 0)} {
    fail "MEMORY_PERIOD is $period, not a period in ns"
}
set files [concat [list $::env(MEMORY_NETLIST) $sdc_dir/$mode.sdc $sdc_dir/${mode}_case.sdc] $memory_libs]
if {$spef ne ""} { lappend files $spef }
if {$extra_sdc ne ""} { lappend files $extra_sdc }
foreach path $files {
    if {![file exists $path]} { fail "missing $path" }
}
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set out $::env(MEMORY_OUT)
file mkdir $out
set stem ${label}_${mode}_$corner
say "$label memory views, $mode mode, $check at $corner, [expr {$spef eq "" ? "no parasitics" : "parasitics from $spef"}]"

# Read the kit's views of the corner, then the memories' views of this run
foreach lib [concat $corner_libs($corner) $memory_libs] { read_liberty $lib }

# Link the lane and read its parasitics
read_verilog $::env(MEMORY_NETLIST)
link_design bgcal_lane
if {$spef ne ""} { read_spef $spef }

# Read the constraints as sign-off does, with the port budgets behind the tree
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
read_sdc $sdc_dir/${mode}_case.sdc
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

# Check that both edges of a clock reach every register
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
if {[llength $unclocked]} {
    fail "[llength $unclocked] of [llength $clock_pins] registers have no clock arrival in the $mode mode,\
        such as [lindex $unclocked 0]"
}
say "a clock reaches all [llength $clock_pins] registers"

# Find the memories, and check that each is bound to this run's views
set memories {}
foreach {name count} $::env(MEMORY_EXPECT) {
    set found [get_cells -quiet -filter "ref_name == $name" *]
    if {[llength $found] != $count} { fail "[llength $found] instances of $name, not $count" }
    foreach memory $found {
        set file [get_property [get_property [get_lib_cells -of_objects $memory] library] filename]
        if {[file normalize $file] ni [lmap path $memory_libs { file normalize $path }]} {
            fail "[get_full_name $memory] is bound to $file"
        }
        lappend memories $memory
    }
    say "read [llength $found] instances of $name from $file"
}

# Time each pin group of each memory
set report $out/$stem.rpt
file delete -force $report
set inputs {}
set outputs {}
foreach memory $memories {
    set groups [dict create]
    foreach pin [get_pins -of_objects $memory] {
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
        regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} group
        dict lappend groups $group $pin
    }
    foreach group [lsort [dict keys $groups]] {
        set pins [dict get $groups $group]
        set direction [get_property [lindex $pins 0] direction]
        if {$direction eq "input"} {
            set way into
            set limits [list -to $pins]
            lappend inputs {*}$pins
        } else {
            set way out
            set limits [list -through $pins]
            lappend outputs {*}$pins
        }

        # Count the timed pins, and the tied ones that need no timing
        set timed 0
        set constant 0
        set tied {}
        foreach pin $pins {
            set slack [get_property $pin slack_$delay]
            if {[string is double -strict $slack] && abs($slack) < 1e29} {
                incr timed
            } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
                incr constant
                lappend tied [get_property $pin lib_pin_name]=[sta::pin_sim_logic_value $pin]
            }
        }

        set failing [llength [find_timing_paths -path_delay $delay {*}$limits -slack_max -0.001 -group_path_count 10000 \
            -endpoint_path_count 1]]
        set paths [find_timing_paths -path_delay $delay {*}$limits -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            set worst [format %.1f [get_property $path slack]]
            set from [get_full_name [get_property $path startpoint]]
            set to [get_full_name [get_property $path endpoint]]
            set handle [open $report a]
            puts $handle "[get_full_name $memory] $group ($way), $check at $corner, $mode mode, $label memory views"
            close $handle
            report_checks -path_delay $delay {*}$limits -format full_clock_expanded -fields {slew capacitance} \
                -digits 1 >> $report
        } else {
            set worst none
            set from -
            set to -
        }
        set fields [list group [get_full_name $memory] [get_property $memory ref_name] $group $way [llength $pins] \
            $timed $constant $worst $failing $from $to [join $tied ,]]
        puts "memory: [join $fields \t]"
    }
}

# Time each named path: the worst path through the given memory pins to an
# endpoint whose name matches the given pattern
foreach line [split $named_paths \n] {
    if {[string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 3} { fail "unread named path: $line" }
    lassign $fields name through ends
    set pins [get_pins -quiet $through]
    if {![llength $pins]} { fail "path $name: no pin matches $through" }
    set found {}
    foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack] {
        if {[string match $ends [get_full_name [get_property $path endpoint]]]} { lappend found $path }
    }
    if {![llength $found]} { fail "path $name: no timed path through $through ends on $ends" }
    # Take every figure before the report, which starts a new search and
    # frees the paths found
    set path [lindex $found 0]
    set failing 0
    foreach item $found { if {[get_property $item slack] < 0} { incr failing } }
    set worst [format %.1f [get_property $path slack]]
    set from [get_full_name [get_property $path startpoint]]
    set endpoint [get_property $path endpoint]
    set to [get_full_name $endpoint]
    set count [llength $found]
    unset found path
    set handle [open $report a]
    puts $handle "path $name, [llength $pins] pins $through to $ends, $check at $corner, $mode mode, $label memory views"
    close $handle
    report_checks -path_delay $delay -through $pins -to $endpoint -format full_clock_expanded \
        -fields {slew capacitance} -digits 1 >> $report
    puts "memory: [join [list path $name $worst $count $failing $from $to] \t]"
}

# Find the lane ports that reach a memory pin without a register between,
# through every arc, whatever the mode's constants. The registers' data pins
# must show ports in their fan-in, or the search itself is broken.
proc ports_of {pins} {
    lsort -unique [lmap pin $pins { set name [get_full_name $pin]; if {[string first / $name] >= 0} continue; set name }]
}
set control [ports_of [get_fanin -to [all_registers -data_pins] -startpoints_only -flat -trace_arcs all]]
if {![llength $control]} { fail "no port found in the fan-in of the registers" }
set names [ports_of [get_fanin -to $inputs -startpoints_only -flat -trace_arcs all]]
puts "memory: ports\tinto\t[llength $names]\t[join $names ,]"
set names [ports_of [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all]]
puts "memory: ports\tout\t[llength $names]\t[join $names ,]"
say "[llength $control] ports reach the registers"

say "paths in $report"
puts "memory: done"
exit 0
