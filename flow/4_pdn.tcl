# Power grid

set input 3_taps
source flow/open.tcl

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build this level's grid
source flow/pdn/$level.tcl
pdngen

write_db $build/4_pdn.odb
