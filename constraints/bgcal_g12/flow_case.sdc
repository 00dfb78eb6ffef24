# Top flow settings of the 1.2 GHz grade

# Hold scan_mode low, since it is static in the functional mode. scan_en
# stays free, so that the shift paths are timed and get hold repair.
set_case_analysis 0 [get_ports scan_mode]

# scan_en fans out to every scan flop, clock gate and lane at the 0.833 ns
# period here, while sign-off holds it low in the functional mode and times it
# at 10 ns in the shift mode. It arrives with the clock at the registers, so
# that repair buffers its tree for hold without chasing the lanes' early clock
# pins at 0.833 ns.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival sclk] -max 0 [get_ports scan_en]

# Time the resets' hold against sclk with no outside delay, as the shift mode
# does, where the tester holds them steady and the scan-mode bypass takes them
# to registers as well as to the synchronizers.
set_input_delay {*}[at_mean_arrival sclk] -min 0 [get_ports {srst_n crst_n}]
