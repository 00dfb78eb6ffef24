# Kit update, as settings

# The late release's usable set and extraction rules, as the kit-update
# scripts wrote them into the build folder, for a level that is built anew on
# them. Only variables are set here: open.tcl applies the wire values and the
# dont-use list once the design is read.
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
foreach name {banned_cells.txt rcx_patterns_eco.rules setRC_eco.tcl} {
    if {![file exists $kit_dir/$name]} { error "kit update: $kit_dir/$name is missing" }
}
set banned_cells {}
set list_file [open $kit_dir/banned_cells.txt]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend banned_cells $line
}
close $list_file
if {![llength $banned_cells]} { error "kit update: no banned cell in $kit_dir/banned_cells.txt" }
lappend dont_use_cells {*}$banned_cells
set extraction_rules $kit_dir/rcx_patterns_eco.rules
set rc_script $kit_dir/setRC_eco.tcl
