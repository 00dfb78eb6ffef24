kind = "block"
kit = "asap7"
cells = 50000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# The 1.2 GHz grade: sample clock at 833 ps, uncertainties as at 1.0 GHz
[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The memories' power estimates, scaled from 1.0 GHz to the grade's clock
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram_256x64 = 1.2 }

# The grade is a drop-in: the lane keeps the outline of releases 1.0 and 1.1
[[goal]]
figure = "die_area_um2"
max = 8200
