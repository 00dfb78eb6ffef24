# Lane constraints of the 1.2 GHz grade, scan shift mode

set here [file dirname [info script]]

# sclk
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 75 [get_clocks sclk]
set_clock_uncertainty -hold 10 [get_clocks sclk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tester budgets
# Every port is given a quarter of the shift period on the outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sclk]
set_input_delay {*}$outside -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

source [file join $here .. derate.sdc]

# Derate the memories by 10%, since their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
