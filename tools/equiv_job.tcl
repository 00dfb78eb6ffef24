# Equivalence check reference and job for gatesyn

set root [pwd]
source [file join [file dirname [info script]] .. flow settings kit.tcl]

set top $::env(EQUIV_TOP)
set work_dir $::env(EQUIV_DIR)
set input_dir [file join $work_dir in]
file mkdir $input_dir
set removed_ports [expr {[info exists ::env(EQUIV_REMOVE_PORTS)] ? $::env(EQUIV_REMOVE_PORTS) : {}}]

# Read the libraries that synthesis reads, with the memories and clock gates
# left as library cells
set block_libs [lmap lib [expr {[info exists ::env(EQUIV_BLOCK_LIBS)] ? $::env(EQUIV_BLOCK_LIBS) : {}}] { file normalize $lib }]
set libraries [concat $slow_libs $macro_libs $block_libs]
read_liberty {*}$libraries

# Read the sources named in the file list, relative to the repository
set sources {}
set includes {}
set list_file [open [file join $root $::env(EQUIV_FILELIST)]]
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
foreach box [expr {[info exists ::env(EQUIV_BLACKBOXES)] ? $::env(EQUIV_BLACKBOXES) : {}}] {
    lappend options -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$includes {*}$options {*}$sources

# Write the reference without the outputs that the netlist copy lacks
if {[llength $removed_ports]} { remove_ports $removed_ports }
write_reference -findings $work_dir/ref_findings.txt $input_dir/ref.v

# Show the findings that bear on x values, since the job takes them as free
set findings [open $work_dir/ref_findings.txt]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x z undriven full_case parallel_case latch async init}} { puts "equiv: reference finding: $line" }
}
close $findings

# Quote a list as the job file writes it
proc job_list {items} {
    return "\[[join [lmap item $items { format '%s' $item }] {, }]\]"
}

proc job_map {pairs} {
    return "\{[join [lmap {name value} $pairs { format "%s: %s" $name $value }] {, }]\}"
}

# Write the job file, with every path inside the working folder
set job [open $work_dir/job.yaml w]
puts $job "# generated-by: tools/equiv_job.tcl"
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job "  - \['in/[file tail $::env(EQUIV_NETLIST)]', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: [job_list $libraries]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [job_list $::env(EQUIV_CLOCKS)]"
if {[llength $::env(EQUIV_CLOCKS)] > 1} { puts $job "control_rule: off" }
puts $job "reset: [job_map $::env(EQUIV_RESET)]"
puts $job "reset_cycles: $::env(EQUIV_RESET_CYCLES)"
puts $job "constants: [job_map $::env(EQUIV_CONSTANTS)]"
puts $job {hints: ['in/stages']}
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL)"
puts $job "report_json: out/report.json"
puts $job "log_file: out/eqcheck.log"
close $job
puts "equiv: reference and job written to $work_dir"
