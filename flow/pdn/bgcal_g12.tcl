# Top grid of the 1.2 GHz grade

source flow/pdn/bgcal.tcl
