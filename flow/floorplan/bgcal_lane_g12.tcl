# Lane outline, macros, keep-outs and pins of the 1.2 GHz grade

# The grade keeps the outline, the macros' and lanes' places and the pins
# of releases 1.0 and 1.1.
source flow/floorplan/bgcal_lane.tcl
