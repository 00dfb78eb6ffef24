# Lane grid of the 1.2 GHz grade

# Straps
# Halve the M5 pitch, which puts three pairs over each register file and a pair by each row end at a memory
set strap_pitches {2.7 5.4}

source flow/pdn/bgcal_lane.tcl
