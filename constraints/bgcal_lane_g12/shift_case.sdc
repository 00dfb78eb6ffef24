# Lane scan shift mode settings of the 1.2 GHz grade

# Hold scan on, since the shift mode runs with scan_en and scan_mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
