# Lane flow settings of the 1.2 GHz grade

# Hold scan_mode low, since it is static in the functional mode. scan_en
# stays free, so that the shift paths are timed and get hold repair.
set_case_analysis 0 [get_ports scan_mode]

# Time the inputs' hold against the scan shift mode's early budget of 0 ps,
# which is below the functional mode's 20 ps, so that hold repair in the
# functional constraints also covers the shift mode
set_input_delay {*}[at_mean_arrival sclk] -min 0 [all_inputs -no_clocks]

# Repair the memories' paths as if the memories slowed and sped up like the
# kit's own flops, since their views are typical only. The memory corner run
# measured clock-to-output 1.48 times slower at SS and 0.72 times at FF, and
# setup 1.72 and hold 1.33 times longer; the 10% of the sign-off derate comes
# on top of the delays.
set_timing_derate -late 1.63 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.65 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.72 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 1.33 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
