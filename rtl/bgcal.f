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
rtl/bgcal_tone_osc.sv
rtl/bgcal_tone_rotate.sv
rtl/bgcal_tone.sv
rtl/bgcal_skew_est.sv
rtl/bgcal_sync.sv
rtl/bgcal_reset_bypass.sv
rtl/bgcal_reset.sv
rtl/bgcal_ingress.sv
rtl/bgcal_sched.sv
rtl/bgcal_spine.sv
rtl/bgcal_egress.sv
rtl/bgcal_error.sv
rtl/bgcal_reg_port.sv
rtl/bgcal_regbus.sv
rtl/bgcal_cfg_cross.sv
rtl/bgcal_cfg_parser.sv
rtl/bgcal.sv
