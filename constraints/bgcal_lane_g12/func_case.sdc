# Lane functional mode settings of the 1.2 GHz grade

# Hold scan off, since the functional mode runs with scan_en and scan_mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
