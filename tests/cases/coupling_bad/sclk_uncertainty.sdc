# Coupling check, tight setup

# Raise the setup uncertainty of sclk by 100 ps, which takes more than the
# functional mode's setup slack at SS at either level
set_clock_uncertainty -setup 130 [get_clocks sclk]
