# Top outline, lanes, strips and pins of the 1.2 GHz grade

# The grade keeps the outline, the macros' and lanes' places and the pins
# of releases 1.0 and 1.1.
source flow/floorplan/bgcal.tcl

# Put every signal pin back where release 1.1 has it, since the pins follow
# the netlist and the grade's netlist is new
source $build/released_pins.tcl
