# Top constraints of the 1.2 GHz grade, functional mode

set here [file dirname [info script]]

# sclk
create_clock -name sclk -period 833 [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 10 [get_clocks sclk]

# cclk
create_clock -name cclk -period 2500 [get_ports cclk]
set_clock_uncertainty -setup 75 [get_clocks cclk]
set_clock_uncertainty -hold 10 [get_clocks cclk]

# Drivers and loads
set_load 4 [all_outputs]

# Leave the drivers out of the block's timing views, which would count them
# into every arc
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set sample_side [at_mean_arrival sclk]
set config_side [at_mean_arrival cclk]

# Sample input, west edge
set_input_delay {*}$sample_side -max 450 [get_ports {adc_valid adc_data*}]
set_input_delay {*}$sample_side -min 0 [get_ports {adc_valid adc_data*}]

# Corrected output, east edge
set_output_delay {*}$sample_side -max 400 [get_ports {dfe_valid dfe_data*}]
set_output_delay {*}$sample_side -min 0 [get_ports {dfe_valid dfe_data*}]

# Configuration streams, east edge
set_input_delay {*}$config_side -max 1100 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_input_delay {*}$config_side -min 0 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_output_delay {*}$config_side -max 1000 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_output_delay {*}$config_side -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]

# Scan, south edge
# The scan ports carry no functional data, since scan_en is low in this mode
# and each scan_in meets only a flop's SI pin. The inputs take a quarter of
# the period outside, and the outputs 300 ps, which leaves a chain's last flop
# the 0.5 ns inside that it had at 1.0 GHz, since a chain can end across the
# die from its port. The chain on cclk is timed against cclk, the others
# against sclk.
set config_chain [get_ports {scan_in[2] scan_out[2]}]
set_input_delay {*}$sample_side -max 200 [get_ports {scan_en scan_mode}]
set_input_delay {*}$sample_side -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$sample_side -max 200 [delete_from_list [get_ports scan_in*] $config_chain]
set_input_delay {*}$sample_side -min 0 [delete_from_list [get_ports scan_in*] $config_chain]
set_output_delay {*}$sample_side -max 300 [delete_from_list [get_ports scan_out*] $config_chain]
set_output_delay {*}$sample_side -min 0 [delete_from_list [get_ports scan_out*] $config_chain]
set_input_delay {*}$config_side -max 200 [get_ports {scan_in[2]}]
set_input_delay {*}$config_side -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$config_side -max 300 [get_ports {scan_out[2]}]
set_output_delay {*}$config_side -min 0 [get_ports {scan_out[2]}]

# Resets
# srst_n and crst_n are asynchronous and meet a two-flop synchronizer in each
# domain, so they are bounded to one sample period instead of being timed to a
# clock edge. Their hold check is dropped in func_case.sdc.
set_max_delay 833 -ignore_clock_latency -from [get_ports {srst_n crst_n}]

# Tone oscillator
# The oscillator's state passes through both multipliers back into x1_q and
# x2_q in 2.76 ns at SS at the grade's placement (3.03 ns routed), more than
# three periods. Its registers load only once every upd_period cycles
# (4 or more), and a step never follows a load within three cycles, which
# the assertion step_spacing in the oscillator checks in every simulation. The
# path is therefore given four cycles for setup, and hold stays at the
# launching edge.
set oscillator_state [get_cells {u_tone.u_osc.x1_q* u_tone.u_osc.x2_q* u_tone.u_osc.wf_q* u_tone.u_osc.wa_q*}]
set oscillator_next [get_cells {u_tone.u_osc.x1_q* u_tone.u_osc.x2_q*}]
set_multicycle_path 4 -setup -from $oscillator_state -to $oscillator_next
set_multicycle_path 3 -hold -from $oscillator_state -to $oscillator_next

# Request crossing
# The request and acknowledge words cross between the unrelated sclk and cclk
# through a four-phase handshake that holds the word stable until it is
# acknowledged. The data need only arrive within one sample period, so both
# directions are bounded to 0.833 ns and their hold checks are dropped.
set_max_delay 833 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks sclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks cclk]

source [file join $here .. derate.sdc]
