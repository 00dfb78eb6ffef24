rtl/bgcal_pkg.sv
rtl/bgcal_clock_gate.sv
rtl/bgcal_coef_bank.sv
rtl/bgcal_acc_bank.sv
rtl/bgcal_lane_product.sv
rtl/bgcal_lane_lms.sv
rtl/bgcal_lane_basis.sv
rtl/bgcal_lane_correct.sv
rtl/bgcal_lane_update.sv
rtl/bgcal_lane_regs.sv
rtl/bgcal_lane_table.sv
rtl/bgcal_lane.sv
