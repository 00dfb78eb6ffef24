# Top sign-off settings of the 1.2 GHz grade

[[mode]]
name = "func"
sdc = ["constraints/bgcal_g12/func.sdc", "constraints/bgcal_g12/func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgcal_g12/shift.sdc", "constraints/bgcal_g12/shift_case.sdc"]

[[macro]]
name = "bgcal_lane"
lef = "$lane_views/bgcal_lane.lef"
gds = "$lane_gds"
report = "$lane_report"
lib = { slow = "$lane_views/bgcal_lane_ss.lib", typical = "$lane_views/bgcal_lane_tt.lib", fast = "$lane_views/bgcal_lane_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after placement; the RTL ties the top's scan_out low"

[[crossing]]
scheme = "reset"
from = ["srst_n", "crst_n"]
modes = ["func"]
reason = "each reset passes a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cross.req_q", "u_cross.ack_q", "u_cross.ready_q"]
reason = "request, acknowledge and ready levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_parser.opcode_q", "u_parser.target_q", "u_parser.addr_q", "u_parser.wdata_q"]
reason = "request word, held by the packet parser from the request until the acknowledge; the sample side loads it through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_regbus.rdata_q"]
reason = "read data, held by the register bus from its completion until the next request; the configuration side loads it through a clock gate that the synchronized acknowledge opens"

# Scan ports in the functional mode, where scan_en holds them idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.3]
