# Releases 1.2 and 2.1: functional patch of the released layout

# Join a changed output port to its new cone. The new net takes the place of
# the old one at the input of the buffers that drive the port, so that the
# port's own buffer stays beside its pin; a port driven straight from logic
# is refused, because its net carries the port's name.
proc eco_output_data {port reference} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "patch: no output $port" }
    set net [$bterm getNet]
    set splice NULL
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "patch: output $port has no driver" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads != 1} break
        set splice [$inst findITerm A]
        set net [$splice getNet]
    }
    if {$splice eq "NULL"} { error "patch: output $port has no buffer of its own to join the new cone to" }
    # the port buffers are held untouched by the flow: lift that for the
    # rewiring alone
    set buffer [$splice getInst]
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set old [$splice getNet]
    $splice disconnect
    $splice connect [resolve $reference]
    $buffer setDoNotTouch $held
    lappend ::old_data_nets $old
    puts "patch: output $port joined at [$buffer getName]"
}

# Repair only the patch's own paths, so that the released layout keeps the
# timing it was signed off with
set eco_fence 1
source flow/release_1_1/patch.tcl
