# Kit update

# Read the late release as the kit-update scripts wrote it into the build
# folder, and use its rules and cell set from here on
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
foreach name {banned_cells.txt rcx_patterns_eco.rules setRC_eco.tcl} {
    if {![file exists $kit_dir/$name]} { error "kit update: $kit_dir/$name is missing" }
}

# Read the banned cells
set banned_cells {}
set list_file [open $kit_dir/banned_cells.txt]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend banned_cells $line
}
close $list_file
if {![llength $banned_cells]} { error "kit update: no banned cell in $kit_dir/banned_cells.txt" }
set banned_set [dict create]
foreach name $banned_cells { dict set banned_set $name 1 }

# Take the scaled extraction rules and wire values
set extraction_rules $kit_dir/rcx_patterns_eco.rules
set rc_script $kit_dir/setRC_eco.tcl
source $rc_script
if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }
set_dont_use [concat $dont_use_cells $banned_cells]
puts "kit update: [llength $banned_cells] banned cells, rules $extraction_rules"
