# Lane sign-off settings of the 1.2 GHz grade

[[mode]]
name = "func"
sdc = ["constraints/bgcal_lane_g12/func.sdc", "constraints/bgcal_lane_g12/func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgcal_lane_g12/shift.sdc", "constraints/bgcal_lane_g12/shift_case.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no test mux or reset synchronizer of its own, since the top bypasses the synchronized reset in scan mode; the port stays so that every lane keeps the common scan interface"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after placement; the RTL ties scan_out low"

# Port budgets at the pin edge, from the top's floorplan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
