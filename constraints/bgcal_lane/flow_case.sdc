# Lane flow settings

# Hold scan_mode low, since it is static in the functional mode. scan_en
# stays free, so that the shift paths are timed and get hold repair.
set_case_analysis 0 [get_ports scan_mode]

# Time the inputs' hold against the scan shift mode's early budget of 0 ps,
# which is below the functional mode's 20 ps, so that hold repair in the
# functional constraints also covers the shift mode
set_input_delay {*}[at_mean_arrival sclk] -min 0 [all_inputs -no_clocks]
