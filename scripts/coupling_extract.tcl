# Extraction with the other level's wires

# Run in OpenROAD from the repository root with COUPLING_LEVEL, COUPLING_DEF
# and COUPLING_SPEF set, and COUPLING_SHAPES naming a file of added shapes
# (one "layer x1 y1 x2 y2" a line, in the DEF's units) or left empty for the
# level alone. LANE_VIEW_DIR names the lane's abstract for the top, and
# COUPLING_SETTINGS the settings to read, the level's own if empty.
proc fail {text} {
    puts "coupling: FAIL: $text"
    exit 1
}
foreach name {COUPLING_LEVEL COUPLING_DEF COUPLING_SPEF COUPLING_SHAPES} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(COUPLING_LEVEL)
set shapes $::env(COUPLING_SHAPES)
source flow/settings/kit.tcl
set corner SS
set settings $level
if {[info exists ::env(COUPLING_SETTINGS)] && $::env(COUPLING_SETTINGS) ne ""} { set settings $::env(COUPLING_SETTINGS) }
source flow/settings/$settings.tcl

# Read the physical views and the layout
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
    if {![file exists $lef]} { fail "missing $lef" }
    read_lef $lef
}
if {![file exists $::env(COUPLING_DEF)]} { fail "missing $::env(COUPLING_DEF)" }
read_def $::env(COUPLING_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add the other level's wires as one grounded special net. The extractor
# counts a special net's shapes as ground, so every net beside them gains
# its coupling to them as capacitance to ground, with no Miller factor.
if {$shapes ne ""} {
    if {![file exists $shapes]} { fail "missing $shapes" }
    set net [odb::dbNet_create $block coupling_other_level]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net FIXED]
    set added {}
    set handle [open $shapes]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 5} { fail "unparsed line in $shapes: $line" }
        lassign $line name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} { fail "no layer $name in the kit" }
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
        dict incr added $name
    }
    close $handle
    if {![dict size $added]} { fail "no shape in $shapes" }
    dict for {name count} $added { puts "coupling: added $count shapes on $name" }
}

# Extract with the kit's rules, or the ones given
if {[info exists ::env(COUPLING_RULES)] && $::env(COUPLING_RULES) ne ""} {
    set extraction_rules $::env(COUPLING_RULES)
}
set start [clock seconds]
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(COUPLING_SPEF)
puts "coupling: extracted $level in [expr {[clock seconds] - $start}] s to $::env(COUPLING_SPEF)"
