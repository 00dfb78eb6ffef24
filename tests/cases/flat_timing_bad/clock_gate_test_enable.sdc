# Flat timing, clock gate test enables held at 1

# Hold the test enable of every clock gate at 1, as the shift mode's case file
# does through scan_en, so that the registers behind the gates get no clock
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
