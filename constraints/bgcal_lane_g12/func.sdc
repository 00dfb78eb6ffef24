# Lane constraints of the 1.2 GHz grade, functional mode

set here [file dirname [info script]]

# sclk
create_clock -name sclk -period 833 [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 10 [get_clocks sclk]

# Drivers and loads
# The lane's ports face the spine, so every input is driven by a spine
# register's buffer and every output carries about 50 um of spine wire
# (9 fF) and one register pin.
set_load 10 [all_outputs]

# Leave the drivers out of the block's timing views, which would count them
# into every arc
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets at the pin edge
# Spine register beside the column to the lane's pin: clock-to-output 65 ps,
# buffer 50 ps and 50 um of wire 10 ps, plus 100 ps of clock skew allowed
# across the hierarchy, is 225 ps. The input budget is 300 ps, as at
# 1.0 GHz, which leaves 503 ps inside the lane after uncertainty. The way
# back (lane pin, 50 um of wire, a buffer and the spine register's setup of
# 30 ps, plus the same skew) is 190 ps, and the output budget is also 300 ps.
# The early figures are the spine register's fastest clock-to-output (20 ps)
# and zero for outputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sclk]

# Sample interface
set_input_delay {*}$outside -max 300 [get_ports {smp_valid smp_prev* smp_cur* smp_next*}]
set_input_delay {*}$outside -min 20 [get_ports {smp_valid smp_prev* smp_cur* smp_next*}]
set_output_delay {*}$outside -max 300 [get_ports {cor_valid cor_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cor_valid cor_data*}]

# Update and skew interface
set_input_delay {*}$outside -max 300 [get_ports {upd_grant upd_sign_valid upd_sign upd_enable skew_step*}]
set_input_delay {*}$outside -min 20 [get_ports {upd_grant upd_sign_valid upd_sign upd_enable skew_step*}]

# Register bus
set_input_delay {*}$outside -max 300 [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 20 [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 300 [get_ports {reg_ready reg_rvalid reg_rdata* lane_ready}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ready reg_rvalid reg_rdata* lane_ready}]

# Reset, synchronized at the top
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

source [file join $here .. derate.sdc]

# Derate the memories by 10%, since their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
