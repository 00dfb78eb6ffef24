# Lane settings of the 1.2 GHz grade

# The grade's lane is release 1.1's lane built anew at 0.833 ns on the kit
# update's usable set and extraction rules. It keeps the outline, the signal
# pins and their order, and changes only what the grade's period and power
# call for; each change below gives its reason.
source flow/settings/bgcal_lane.tcl
source flow/settings/kit_update.tcl
set flow_sdc {constraints/bgcal_lane_g12/func.sdc constraints/bgcal_lane_g12/flow_case.sdc}
set mode_case_sdc constraints/bgcal_lane_g12/func_case.sdc
