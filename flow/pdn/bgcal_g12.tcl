# Top grid of the 1.2 GHz grade

# Straps
# Pair M8 every 6.0 um, the closest the 1.0 um spacing allows, to carry the lanes' current to the bump columns
set strap_pitches {5.4 5.4 5.4 6.0 10.8}

source flow/pdn/bgcal.tcl
