# Lane grid of the 1.2 GHz grade

source flow/pdn/bgcal_lane.tcl
