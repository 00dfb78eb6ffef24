# Top constraints of the 1.2 GHz grade, scan shift mode

set here [file dirname [info script]]

# sclk
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 75 [get_clocks sclk]
set_clock_uncertainty -hold 10 [get_clocks sclk]

# cclk
create_clock -name cclk -period 10000 [get_ports cclk]
set_clock_uncertainty -setup 75 [get_clocks cclk]
set_clock_uncertainty -hold 10 [get_clocks cclk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_side [at_mean_arrival sclk]
set config_side [at_mean_arrival cclk]

# Tester budgets
# Every port is given a quarter of the shift period on the outside, against the
# clock of the logic behind it. The tester holds both resets steady while it
# shifts, so they are timed as its other inputs, both against sclk. In scan
# mode each reset also reaches the other domain, through its synchronizer's
# first stage and the request crossing's reset, and the cclk registers are
# clocked about 250 ps ahead of the sclk ones, so crst_n timed against cclk
# would miss hold at every sclk register it reaches.
set config_ports [get_ports {cclk cfg_* scan_in[2] scan_out[2]}]
set sample_inputs [delete_from_list [all_inputs -no_clocks] $config_ports]
set sample_outputs [delete_from_list [all_outputs] $config_ports]
set config_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready scan_in[2]}]
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* scan_out[2]}]
set_input_delay {*}$sample_side -max 2500 $sample_inputs
set_input_delay {*}$sample_side -min 0 $sample_inputs
set_output_delay {*}$sample_side -max 2500 $sample_outputs
set_output_delay {*}$sample_side -min 0 $sample_outputs
set_input_delay {*}$config_side -max 2500 $config_inputs
set_input_delay {*}$config_side -min 0 $config_inputs
set_output_delay {*}$config_side -max 2500 $config_outputs
set_output_delay {*}$config_side -min 0 $config_outputs

# Domain crossings
# Registers of sclk and cclk keep the functional bound of one sample
# period, 0.833 ns, between them, and their hold checks are dropped; the
# tester's inputs are timed against their own clock alone.
set sample_registers [all_registers -clock sclk]
set config_registers [all_registers -clock cclk]
set_max_delay 833 -ignore_clock_latency -from $config_registers -to $sample_registers
set_max_delay 833 -ignore_clock_latency -from $sample_registers -to $config_registers
set_false_path -hold -from $config_registers -to $sample_registers
set_false_path -hold -from $sample_registers -to $config_registers

source [file join $here .. derate.sdc]
