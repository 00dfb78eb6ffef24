# Top functional mode settings of the 1.2 GHz grade

# Hold scan off, since the functional mode runs with scan_en and scan_mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drop the resets' hold check, since they are asynchronous in this mode. The
# flow keeps it, as the shift mode times it, so that hold repair serves the
# shift mode.
set_false_path -hold -from [get_ports {srst_n crst_n}]
