# Lane flow settings

# Hold scan_mode low, since it is static in the functional mode. scan_en
# stays free, so that the shift paths are timed and get hold repair.
set_case_analysis 0 [get_ports scan_mode]
