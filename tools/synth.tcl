# Synthesis script for gatesyn

set root [pwd]
source [file join [file dirname [info script]] .. flow settings kit.tcl]

set top $::env(SYNTH_TOP)
set out_dir [file normalize $::env(SYNTH_OUT_DIR)]
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the kit's slow views, then the macros' and blocks' views last, since
# the first Liberty file sets the units
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : {}}]
read_liberty {*}$slow_libs {*}$macro_libs {*}$block_libs
set dont_use $dont_use_cells

# Bar the cells that a later kit release bans, where the build names its list
if {[info exists ::env(SYNTH_BANNED_CELLS)] && $::env(SYNTH_BANNED_CELLS) ne ""} {
    set banned {}
    set list_file [open $::env(SYNTH_BANNED_CELLS)]
    foreach line [split [read $list_file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend banned $line
    }
    close $list_file
    if {![llength $banned]} { error "synthesis: no banned cell in $::env(SYNTH_BANNED_CELLS)" }
    lappend dont_use {*}$banned
    puts "synthesis: [llength $banned] banned cells from $::env(SYNTH_BANNED_CELLS)"
}
set_dont_use $dont_use
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs

# Read the sources named in the file list, relative to the repository
set sources {}
set includes {}
set list_file [open [file join $root $::env(SYNTH_FILELIST)]]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes -include [file join $root [string trimright $folder +]]
    } else {
        lappend sources [file join $root $line]
    }
}
close $list_file
set options {}
foreach {name value} [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] {
    lappend options -parameter $name=$value
}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$includes {*}$options {*}$sources

# Keep the named modules whole, so that a select that the modes hold (such as
# the reset bypass in scan mode) stays on its own gate and case analysis can
# cut the path behind it
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : {}}]
if {[llength $keep_modules]} { set_keep_hierarchy $keep_modules }

# Keep every register of the source under its own name and polarity, so that
# the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design $top

# Constraints of the functional mode, with scan left free
set ::env(DESIGN_HOME) $root
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff [file join $root $sdc]
}

# Keep the hand-placed clock gates, also those that are always open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Price leaky cells up, so that SLVT goes only where time is short
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Write the inner stages beside the netlist, since equivalence checking
# needs those of this very run as its hints
file delete -force $out_dir/1_synth_stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/1_synth_stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 20 > $out_dir/synth_estimate.txt
report_checks -path_count 50 -format end > $out_dir/synth_ends.txt
write_netlist -flat -paths $out_dir/1_synth.v
