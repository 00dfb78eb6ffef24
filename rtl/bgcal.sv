// Bluefin-BGCAL top level

module bgcal
  import bgcal_pkg::*;
(
  // sample clock and reset, west
  input  logic                sclk,
  input  logic                srst_n,

  // sample input, west
  input  logic                adc_valid,
  input  logic [LANES*XW-1:0] adc_data,

  // corrected output, east
  output logic                dfe_valid,
  output logic [LANES*YW-1:0] dfe_data,

  // configuration clock and reset, east
  input  logic                cclk,
  input  logic                crst_n,

  // configuration streams, east
  input  logic                cfg_in_valid,
  input  logic [31:0]         cfg_in_data,
  output logic                cfg_in_ready,
  output logic                cfg_out_valid,
  output logic [31:0]         cfg_out_data,
  input  logic                cfg_out_ready,

  // scan, south
  input  logic                scan_en,
  input  logic                scan_mode,
  // The top's own chain inputs stay open until scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]   scan_out
);

  // resets
  logic                          sample_rst_n;
  logic                          config_rst_n;
  logic                          sample_cross_rst_n;
  logic                          config_cross_rst_n;
  logic                          west_rst_n;
  logic                          east_rst_n;

  // ingress and scheduler
  logic                          slot;
  logic [2:0]                    slot_lane;
  logic                          upd_enable;
  logic [XW-1:0]                 tone_x0;
  logic                          tone_x0_valid;
  logic                          align_valid;
  logic [LANES-1:0][XW-1:0]      align_data;
  logic [XW-1:0]                 align_prev;
  logic [XW-1:0]                 align_next;
  logic [LANES-1:0]              align_grant;
  logic                          align_upd_enable;
  logic                          grant_issued;
  logic [2:0]                    grant_lane;
  logic [31:0]                   slots_granted;

  // lanes
  logic [3:0]                    column_rst_n;
  logic [3:0]                    column_smp_valid;
  logic [3:0]                    column_upd_enable;
  logic [3:0]                    column_upd_sign;
  logic [3:0]                    column_reg_write;
  logic [3:0][REG_AW-1:0]        column_reg_addr;
  logic [3:0][31:0]              column_reg_wdata;
  logic [LANES-1:0][XW-1:0]      lane_smp_prev;
  logic [LANES-1:0][XW-1:0]      lane_smp_cur;
  logic [LANES-1:0][XW-1:0]      lane_smp_next;
  logic [LANES-1:0]              lane_upd_grant;
  logic [LANES-1:0]              lane_upd_sign_valid;
  logic [LANES-1:0][1:0]         lane_skew_step;
  logic [LANES-1:0]              lane_reg_valid;
  logic [LANES-1:0]              lane_cor_valid;
  logic [LANES-1:0][YW-1:0]      lane_cor_data;
  logic [LANES-1:0]              lane_reg_ready;
  logic [LANES-1:0]              lane_reg_rvalid;
  logic [LANES-1:0][31:0]        lane_reg_rdata;
  logic [LANES-1:0]              lane_ready;

  // spine returns
  logic [LANES-1:0]              spine_cor_valid;
  logic [LANES-1:0][YW-1:0]      spine_cor_data;
  logic [LANES-1:0]              spine_reg_ready;
  logic [LANES-1:0]              spine_reg_rvalid;
  logic [3:0][31:0]              spine_reg_rdata;
  logic [LANES-1:0]              spine_lane_ready;

  // egress, error path and estimator
  logic                          vector_valid;
  logic                          lanes_ready;
  logic                          upd_sign;
  logic [LANES-1:0]              upd_sign_valid;
  logic [31:0]                   signs_sent;
  logic [YW:0]                   replica;
  logic                          lock;
  logic [2*LANES-1:0]            skew_step;

  // register bus
  logic [3:0]                    ctrl;
  logic [7:0]                    upd_period;
  logic [LANES-1:0]              bus_reg_valid;
  logic                          bus_reg_update;
  logic                          bus_reg_write;
  logic [REG_AW-1:0]             bus_reg_addr;
  logic [31:0]                   bus_reg_wdata;
  logic                          tone_request_write;
  logic                          tone_request_read;
  logic [5:0]                    tone_request_addr;
  logic [31:0]                   tone_request_wdata;
  logic                          tone_write;
  logic                          tone_read;
  logic [5:0]                    tone_addr;
  logic [31:0]                   tone_wdata;
  logic [31:0]                   tone_rdata;
  logic                          skew_request_write;
  logic                          skew_request_read;
  logic [3:0]                    skew_request_addr;
  logic [31:0]                   skew_request_wdata;
  logic                          skew_write;
  logic                          skew_read;
  logic [3:0]                    skew_addr;
  logic [31:0]                   skew_wdata;
  logic [31:0]                   skew_rdata;

  // configuration
  logic                          bus_start;
  logic                          bus_write;
  logic [3:0]                    bus_target;
  logic [REG_AW-1:0]             bus_addr;
  logic [31:0]                   bus_wdata;
  logic                          bus_idle;
  logic                          bus_done;
  logic [31:0]                   bus_rdata;
  logic                          cross_ready;
  logic                          cross_idle;
  logic                          cross_done;
  logic [31:0]                   cross_rdata;
  logic                          req_start;
  logic                          req_cancel;
  logic                          req_write;
  logic [3:0]                    req_target;
  logic [REG_AW-1:0]             req_addr;
  logic [31:0]                   req_wdata;

  // synchronize the resets
  bgcal_reset u_reset (
    .sclk              (sclk),
    .cclk              (cclk),
    .srst_n            (srst_n),
    .crst_n            (crst_n),
    .scan_mode         (scan_mode),
    .sample_rst_n      (sample_rst_n),
    .config_rst_n      (config_rst_n),
    .sample_cross_rst_n(sample_cross_rst_n),
    .config_cross_rst_n(config_cross_rst_n)
  );

  // align the vectors and count the slots, west strip
  bgcal_ingress u_ingress (
    .sclk            (sclk),
    .rst_n           (sample_rst_n),
    .strip_rst_n     (west_rst_n),
    .adc_valid       (adc_valid),
    .adc_data        (adc_data),
    .run             (ctrl[3]),
    .period          (upd_period),
    .upd_enable      (upd_enable),
    .slot            (slot),
    .slot_lane       (slot_lane),
    .tone_x0         (tone_x0),
    .tone_x0_valid   (tone_x0_valid),
    .align_valid     (align_valid),
    .align_data      (align_data),
    .align_prev      (align_prev),
    .align_next      (align_next),
    .align_grant     (align_grant),
    .align_upd_enable(align_upd_enable)
  );

  // run the tone-replica loop, west strip
  bgcal_tone u_tone (
    .sclk     (sclk),
    .rst_n    (west_rst_n),
    .scan_en  (scan_en),
    .run      (ctrl[3]),
    .slot     (slot),
    .slot_lane(slot_lane),
    .x0       (tone_x0),
    .x0_valid (tone_x0_valid),
    .reg_write(tone_write),
    .reg_read (tone_read),
    .reg_addr (tone_addr),
    .reg_wdata(tone_wdata),
    .reg_rdata(tone_rdata),
    .replica  (replica),
    .lock     (lock)
  );

  // open updates and carry the grant identity
  bgcal_sched u_sched (
    .sclk         (sclk),
    .rst_n        (east_rst_n),
    .scan_en      (scan_en),
    .window       (ctrl[0]),
    .adapt        (ctrl[1]),
    .lock         (lock),
    .upd_enable   (upd_enable),
    .align_grant  (align_grant),
    .grant_issued (grant_issued),
    .grant_lane   (grant_lane),
    .slots_granted(slots_granted)
  );

  // spine registers beside each lane column
  bgcal_spine u_spine0 (
    .sclk            (sclk),
    .rst_n           (sample_rst_n),
    .scan_en         (scan_en),
    .smp_valid_i     (align_valid),
    .smp_prev_i      (align_prev),
    .smp_even_i      (align_data[0]),
    .smp_odd_i       (align_data[1]),
    .smp_next_i      (align_data[2]),
    .upd_grant_i     (align_grant[1:0]),
    .upd_enable_i    (align_upd_enable),
    .upd_sign_i      (upd_sign),
    .upd_sign_valid_i(upd_sign_valid[1:0]),
    .skew_step_i     (skew_step[3:0]),
    .reg_valid_i     (bus_reg_valid[1:0]),
    .reg_update_i    (bus_reg_update),
    .reg_write_i     (bus_reg_write),
    .reg_addr_i      (bus_reg_addr),
    .reg_wdata_i     (bus_reg_wdata),
    .lane_rst_n_o    (column_rst_n[0]),
    .smp_valid_o     (column_smp_valid[0]),
    .smp_prev_o      (lane_smp_prev[1:0]),
    .smp_cur_o       (lane_smp_cur[1:0]),
    .smp_next_o      (lane_smp_next[1:0]),
    .upd_grant_o     (lane_upd_grant[1:0]),
    .upd_enable_o    (column_upd_enable[0]),
    .upd_sign_o      (column_upd_sign[0]),
    .upd_sign_valid_o(lane_upd_sign_valid[1:0]),
    .skew_step_o     (lane_skew_step[1:0]),
    .reg_valid_o     (lane_reg_valid[1:0]),
    .reg_write_o     (column_reg_write[0]),
    .reg_addr_o      (column_reg_addr[0]),
    .reg_wdata_o     (column_reg_wdata[0]),
    .cor_valid_i     (lane_cor_valid[1:0]),
    .cor_data_i      (lane_cor_data[1:0]),
    .reg_ready_i     (lane_reg_ready[1:0]),
    .reg_rvalid_i    (lane_reg_rvalid[1:0]),
    .reg_rdata_i     (lane_reg_rdata[1:0]),
    .lane_ready_i    (lane_ready[1:0]),
    .cor_valid_o     (spine_cor_valid[1:0]),
    .cor_data_o      (spine_cor_data[1:0]),
    .reg_ready_o     (spine_reg_ready[1:0]),
    .reg_rvalid_o    (spine_reg_rvalid[1:0]),
    .reg_rdata_o     (spine_reg_rdata[0]),
    .lane_ready_o    (spine_lane_ready[1:0])
  );

  bgcal_spine u_spine1 (
    .sclk            (sclk),
    .rst_n           (sample_rst_n),
    .scan_en         (scan_en),
    .smp_valid_i     (align_valid),
    .smp_prev_i      (align_data[1]),
    .smp_even_i      (align_data[2]),
    .smp_odd_i       (align_data[3]),
    .smp_next_i      (align_data[4]),
    .upd_grant_i     (align_grant[3:2]),
    .upd_enable_i    (align_upd_enable),
    .upd_sign_i      (upd_sign),
    .upd_sign_valid_i(upd_sign_valid[3:2]),
    .skew_step_i     (skew_step[7:4]),
    .reg_valid_i     (bus_reg_valid[3:2]),
    .reg_update_i    (bus_reg_update),
    .reg_write_i     (bus_reg_write),
    .reg_addr_i      (bus_reg_addr),
    .reg_wdata_i     (bus_reg_wdata),
    .lane_rst_n_o    (column_rst_n[1]),
    .smp_valid_o     (column_smp_valid[1]),
    .smp_prev_o      (lane_smp_prev[3:2]),
    .smp_cur_o       (lane_smp_cur[3:2]),
    .smp_next_o      (lane_smp_next[3:2]),
    .upd_grant_o     (lane_upd_grant[3:2]),
    .upd_enable_o    (column_upd_enable[1]),
    .upd_sign_o      (column_upd_sign[1]),
    .upd_sign_valid_o(lane_upd_sign_valid[3:2]),
    .skew_step_o     (lane_skew_step[3:2]),
    .reg_valid_o     (lane_reg_valid[3:2]),
    .reg_write_o     (column_reg_write[1]),
    .reg_addr_o      (column_reg_addr[1]),
    .reg_wdata_o     (column_reg_wdata[1]),
    .cor_valid_i     (lane_cor_valid[3:2]),
    .cor_data_i      (lane_cor_data[3:2]),
    .reg_ready_i     (lane_reg_ready[3:2]),
    .reg_rvalid_i    (lane_reg_rvalid[3:2]),
    .reg_rdata_i     (lane_reg_rdata[3:2]),
    .lane_ready_i    (lane_ready[3:2]),
    .cor_valid_o     (spine_cor_valid[3:2]),
    .cor_data_o      (spine_cor_data[3:2]),
    .reg_ready_o     (spine_reg_ready[3:2]),
    .reg_rvalid_o    (spine_reg_rvalid[3:2]),
    .reg_rdata_o     (spine_reg_rdata[1]),
    .lane_ready_o    (spine_lane_ready[3:2])
  );

  bgcal_spine u_spine2 (
    .sclk            (sclk),
    .rst_n           (sample_rst_n),
    .scan_en         (scan_en),
    .smp_valid_i     (align_valid),
    .smp_prev_i      (align_data[3]),
    .smp_even_i      (align_data[4]),
    .smp_odd_i       (align_data[5]),
    .smp_next_i      (align_data[6]),
    .upd_grant_i     (align_grant[5:4]),
    .upd_enable_i    (align_upd_enable),
    .upd_sign_i      (upd_sign),
    .upd_sign_valid_i(upd_sign_valid[5:4]),
    .skew_step_i     (skew_step[11:8]),
    .reg_valid_i     (bus_reg_valid[5:4]),
    .reg_update_i    (bus_reg_update),
    .reg_write_i     (bus_reg_write),
    .reg_addr_i      (bus_reg_addr),
    .reg_wdata_i     (bus_reg_wdata),
    .lane_rst_n_o    (column_rst_n[2]),
    .smp_valid_o     (column_smp_valid[2]),
    .smp_prev_o      (lane_smp_prev[5:4]),
    .smp_cur_o       (lane_smp_cur[5:4]),
    .smp_next_o      (lane_smp_next[5:4]),
    .upd_grant_o     (lane_upd_grant[5:4]),
    .upd_enable_o    (column_upd_enable[2]),
    .upd_sign_o      (column_upd_sign[2]),
    .upd_sign_valid_o(lane_upd_sign_valid[5:4]),
    .skew_step_o     (lane_skew_step[5:4]),
    .reg_valid_o     (lane_reg_valid[5:4]),
    .reg_write_o     (column_reg_write[2]),
    .reg_addr_o      (column_reg_addr[2]),
    .reg_wdata_o     (column_reg_wdata[2]),
    .cor_valid_i     (lane_cor_valid[5:4]),
    .cor_data_i      (lane_cor_data[5:4]),
    .reg_ready_i     (lane_reg_ready[5:4]),
    .reg_rvalid_i    (lane_reg_rvalid[5:4]),
    .reg_rdata_i     (lane_reg_rdata[5:4]),
    .lane_ready_i    (lane_ready[5:4]),
    .cor_valid_o     (spine_cor_valid[5:4]),
    .cor_data_o      (spine_cor_data[5:4]),
    .reg_ready_o     (spine_reg_ready[5:4]),
    .reg_rvalid_o    (spine_reg_rvalid[5:4]),
    .reg_rdata_o     (spine_reg_rdata[2]),
    .lane_ready_o    (spine_lane_ready[5:4])
  );

  bgcal_spine u_spine3 (
    .sclk            (sclk),
    .rst_n           (sample_rst_n),
    .scan_en         (scan_en),
    .smp_valid_i     (align_valid),
    .smp_prev_i      (align_data[5]),
    .smp_even_i      (align_data[6]),
    .smp_odd_i       (align_data[7]),
    .smp_next_i      (align_next),
    .upd_grant_i     (align_grant[7:6]),
    .upd_enable_i    (align_upd_enable),
    .upd_sign_i      (upd_sign),
    .upd_sign_valid_i(upd_sign_valid[7:6]),
    .skew_step_i     (skew_step[15:12]),
    .reg_valid_i     (bus_reg_valid[7:6]),
    .reg_update_i    (bus_reg_update),
    .reg_write_i     (bus_reg_write),
    .reg_addr_i      (bus_reg_addr),
    .reg_wdata_i     (bus_reg_wdata),
    .lane_rst_n_o    (column_rst_n[3]),
    .smp_valid_o     (column_smp_valid[3]),
    .smp_prev_o      (lane_smp_prev[7:6]),
    .smp_cur_o       (lane_smp_cur[7:6]),
    .smp_next_o      (lane_smp_next[7:6]),
    .upd_grant_o     (lane_upd_grant[7:6]),
    .upd_enable_o    (column_upd_enable[3]),
    .upd_sign_o      (column_upd_sign[3]),
    .upd_sign_valid_o(lane_upd_sign_valid[7:6]),
    .skew_step_o     (lane_skew_step[7:6]),
    .reg_valid_o     (lane_reg_valid[7:6]),
    .reg_write_o     (column_reg_write[3]),
    .reg_addr_o      (column_reg_addr[3]),
    .reg_wdata_o     (column_reg_wdata[3]),
    .cor_valid_i     (lane_cor_valid[7:6]),
    .cor_data_i      (lane_cor_data[7:6]),
    .reg_ready_i     (lane_reg_ready[7:6]),
    .reg_rvalid_i    (lane_reg_rvalid[7:6]),
    .reg_rdata_i     (lane_reg_rdata[7:6]),
    .lane_ready_i    (lane_ready[7:6]),
    .cor_valid_o     (spine_cor_valid[7:6]),
    .cor_data_o      (spine_cor_data[7:6]),
    .reg_ready_o     (spine_reg_ready[7:6]),
    .reg_rvalid_o    (spine_reg_rvalid[7:6]),
    .reg_rdata_o     (spine_reg_rdata[3]),
    .lane_ready_o    (spine_lane_ready[7:6])
  );

  // lanes, column c holding lanes 2c and 2c+1
  bgcal_lane u_lane0 (
    .sclk          (sclk),
    .rst_n         (column_rst_n[0]),
    .smp_valid     (column_smp_valid[0]),
    .smp_prev      (lane_smp_prev[0]),
    .smp_cur       (lane_smp_cur[0]),
    .smp_next      (lane_smp_next[0]),
    .cor_valid     (lane_cor_valid[0]),
    .cor_data      (lane_cor_data[0]),
    .upd_grant     (lane_upd_grant[0]),
    .upd_sign_valid(lane_upd_sign_valid[0]),
    .upd_sign      (column_upd_sign[0]),
    .upd_enable    (column_upd_enable[0]),
    .skew_step     (lane_skew_step[0]),
    .reg_valid     (lane_reg_valid[0]),
    .reg_write     (column_reg_write[0]),
    .reg_addr      (column_reg_addr[0]),
    .reg_wdata     (column_reg_wdata[0]),
    .reg_ready     (lane_reg_ready[0]),
    .reg_rvalid    (lane_reg_rvalid[0]),
    .reg_rdata     (lane_reg_rdata[0]),
    .lane_ready    (lane_ready[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[6:3]),
    .scan_out      (scan_out[6:3])
  );

  bgcal_lane u_lane1 (
    .sclk          (sclk),
    .rst_n         (column_rst_n[0]),
    .smp_valid     (column_smp_valid[0]),
    .smp_prev      (lane_smp_prev[1]),
    .smp_cur       (lane_smp_cur[1]),
    .smp_next      (lane_smp_next[1]),
    .cor_valid     (lane_cor_valid[1]),
    .cor_data      (lane_cor_data[1]),
    .upd_grant     (lane_upd_grant[1]),
    .upd_sign_valid(lane_upd_sign_valid[1]),
    .upd_sign      (column_upd_sign[0]),
    .upd_enable    (column_upd_enable[0]),
    .skew_step     (lane_skew_step[1]),
    .reg_valid     (lane_reg_valid[1]),
    .reg_write     (column_reg_write[0]),
    .reg_addr      (column_reg_addr[0]),
    .reg_wdata     (column_reg_wdata[0]),
    .reg_ready     (lane_reg_ready[1]),
    .reg_rvalid    (lane_reg_rvalid[1]),
    .reg_rdata     (lane_reg_rdata[1]),
    .lane_ready    (lane_ready[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[10:7]),
    .scan_out      (scan_out[10:7])
  );

  bgcal_lane u_lane2 (
    .sclk          (sclk),
    .rst_n         (column_rst_n[1]),
    .smp_valid     (column_smp_valid[1]),
    .smp_prev      (lane_smp_prev[2]),
    .smp_cur       (lane_smp_cur[2]),
    .smp_next      (lane_smp_next[2]),
    .cor_valid     (lane_cor_valid[2]),
    .cor_data      (lane_cor_data[2]),
    .upd_grant     (lane_upd_grant[2]),
    .upd_sign_valid(lane_upd_sign_valid[2]),
    .upd_sign      (column_upd_sign[1]),
    .upd_enable    (column_upd_enable[1]),
    .skew_step     (lane_skew_step[2]),
    .reg_valid     (lane_reg_valid[2]),
    .reg_write     (column_reg_write[1]),
    .reg_addr      (column_reg_addr[1]),
    .reg_wdata     (column_reg_wdata[1]),
    .reg_ready     (lane_reg_ready[2]),
    .reg_rvalid    (lane_reg_rvalid[2]),
    .reg_rdata     (lane_reg_rdata[2]),
    .lane_ready    (lane_ready[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[14:11]),
    .scan_out      (scan_out[14:11])
  );

  bgcal_lane u_lane3 (
    .sclk          (sclk),
    .rst_n         (column_rst_n[1]),
    .smp_valid     (column_smp_valid[1]),
    .smp_prev      (lane_smp_prev[3]),
    .smp_cur       (lane_smp_cur[3]),
    .smp_next      (lane_smp_next[3]),
    .cor_valid     (lane_cor_valid[3]),
    .cor_data      (lane_cor_data[3]),
    .upd_grant     (lane_upd_grant[3]),
    .upd_sign_valid(lane_upd_sign_valid[3]),
    .upd_sign      (column_upd_sign[1]),
    .upd_enable    (column_upd_enable[1]),
    .skew_step     (lane_skew_step[3]),
    .reg_valid     (lane_reg_valid[3]),
    .reg_write     (column_reg_write[1]),
    .reg_addr      (column_reg_addr[1]),
    .reg_wdata     (column_reg_wdata[1]),
    .reg_ready     (lane_reg_ready[3]),
    .reg_rvalid    (lane_reg_rvalid[3]),
    .reg_rdata     (lane_reg_rdata[3]),
    .lane_ready    (lane_ready[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[18:15]),
    .scan_out      (scan_out[18:15])
  );

  bgcal_lane u_lane4 (
    .sclk          (sclk),
    .rst_n         (column_rst_n[2]),
    .smp_valid     (column_smp_valid[2]),
    .smp_prev      (lane_smp_prev[4]),
    .smp_cur       (lane_smp_cur[4]),
    .smp_next      (lane_smp_next[4]),
    .cor_valid     (lane_cor_valid[4]),
    .cor_data      (lane_cor_data[4]),
    .upd_grant     (lane_upd_grant[4]),
    .upd_sign_valid(lane_upd_sign_valid[4]),
    .upd_sign      (column_upd_sign[2]),
    .upd_enable    (column_upd_enable[2]),
    .skew_step     (lane_skew_step[4]),
    .reg_valid     (lane_reg_valid[4]),
    .reg_write     (column_reg_write[2]),
    .reg_addr      (column_reg_addr[2]),
    .reg_wdata     (column_reg_wdata[2]),
    .reg_ready     (lane_reg_ready[4]),
    .reg_rvalid    (lane_reg_rvalid[4]),
    .reg_rdata     (lane_reg_rdata[4]),
    .lane_ready    (lane_ready[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[22:19]),
    .scan_out      (scan_out[22:19])
  );

  bgcal_lane u_lane5 (
    .sclk          (sclk),
    .rst_n         (column_rst_n[2]),
    .smp_valid     (column_smp_valid[2]),
    .smp_prev      (lane_smp_prev[5]),
    .smp_cur       (lane_smp_cur[5]),
    .smp_next      (lane_smp_next[5]),
    .cor_valid     (lane_cor_valid[5]),
    .cor_data      (lane_cor_data[5]),
    .upd_grant     (lane_upd_grant[5]),
    .upd_sign_valid(lane_upd_sign_valid[5]),
    .upd_sign      (column_upd_sign[2]),
    .upd_enable    (column_upd_enable[2]),
    .skew_step     (lane_skew_step[5]),
    .reg_valid     (lane_reg_valid[5]),
    .reg_write     (column_reg_write[2]),
    .reg_addr      (column_reg_addr[2]),
    .reg_wdata     (column_reg_wdata[2]),
    .reg_ready     (lane_reg_ready[5]),
    .reg_rvalid    (lane_reg_rvalid[5]),
    .reg_rdata     (lane_reg_rdata[5]),
    .lane_ready    (lane_ready[5]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[26:23]),
    .scan_out      (scan_out[26:23])
  );

  bgcal_lane u_lane6 (
    .sclk          (sclk),
    .rst_n         (column_rst_n[3]),
    .smp_valid     (column_smp_valid[3]),
    .smp_prev      (lane_smp_prev[6]),
    .smp_cur       (lane_smp_cur[6]),
    .smp_next      (lane_smp_next[6]),
    .cor_valid     (lane_cor_valid[6]),
    .cor_data      (lane_cor_data[6]),
    .upd_grant     (lane_upd_grant[6]),
    .upd_sign_valid(lane_upd_sign_valid[6]),
    .upd_sign      (column_upd_sign[3]),
    .upd_enable    (column_upd_enable[3]),
    .skew_step     (lane_skew_step[6]),
    .reg_valid     (lane_reg_valid[6]),
    .reg_write     (column_reg_write[3]),
    .reg_addr      (column_reg_addr[3]),
    .reg_wdata     (column_reg_wdata[3]),
    .reg_ready     (lane_reg_ready[6]),
    .reg_rvalid    (lane_reg_rvalid[6]),
    .reg_rdata     (lane_reg_rdata[6]),
    .lane_ready    (lane_ready[6]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[30:27]),
    .scan_out      (scan_out[30:27])
  );

  bgcal_lane u_lane7 (
    .sclk          (sclk),
    .rst_n         (column_rst_n[3]),
    .smp_valid     (column_smp_valid[3]),
    .smp_prev      (lane_smp_prev[7]),
    .smp_cur       (lane_smp_cur[7]),
    .smp_next      (lane_smp_next[7]),
    .cor_valid     (lane_cor_valid[7]),
    .cor_data      (lane_cor_data[7]),
    .upd_grant     (lane_upd_grant[7]),
    .upd_sign_valid(lane_upd_sign_valid[7]),
    .upd_sign      (column_upd_sign[3]),
    .upd_enable    (column_upd_enable[3]),
    .skew_step     (lane_skew_step[7]),
    .reg_valid     (lane_reg_valid[7]),
    .reg_write     (column_reg_write[3]),
    .reg_addr      (column_reg_addr[3]),
    .reg_wdata     (column_reg_wdata[3]),
    .reg_ready     (lane_reg_ready[7]),
    .reg_rvalid    (lane_reg_rvalid[7]),
    .reg_rdata     (lane_reg_rdata[7]),
    .lane_ready    (lane_ready[7]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[34:31]),
    .scan_out      (scan_out[34:31])
  );

  // top scan chains are stitched during scan insertion
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // register the corrected vector, east strip
  bgcal_egress u_egress (
    .sclk        (sclk),
    .rst_n       (sample_rst_n),
    .strip_rst_n (east_rst_n),
    .cor_valid   (spine_cor_valid),
    .cor_data    (spine_cor_data),
    .lane_ready  (spine_lane_ready),
    .vector_valid(vector_valid),
    .lanes_ready (lanes_ready),
    .dfe_valid   (dfe_valid),
    .dfe_data    (dfe_data)
  );

  // form the error sign, east strip
  bgcal_error u_error (
    .sclk          (sclk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .grant_issued  (grant_issued),
    .grant_lane    (grant_lane),
    .upd_enable    (upd_enable),
    .cor_valid     (spine_cor_valid),
    .cor_data      (spine_cor_data),
    .replica       (replica),
    .upd_sign      (upd_sign),
    .upd_sign_valid(upd_sign_valid),
    .signs_sent    (signs_sent)
  );

  // estimate the skew, east strip
  bgcal_skew_est u_skew (
    .sclk     (sclk),
    .rst_n    (east_rst_n),
    .scan_en  (scan_en),
    .enable   (ctrl[2] & ~ctrl[0]),
    .y_valid  (vector_valid),
    .y        (spine_cor_data),
    .reg_write(skew_write),
    .reg_read (skew_read),
    .reg_addr (skew_addr),
    .reg_wdata(skew_wdata),
    .reg_rdata(skew_rdata),
    .skew_step(skew_step)
  );

  // carry requests to the registers, east strip
  bgcal_regbus u_regbus (
    .sclk         (sclk),
    .rst_n        (east_rst_n),
    .scan_en      (scan_en),
    .bus_start    (bus_start),
    .bus_write    (bus_write),
    .bus_target   (bus_target),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_idle     (bus_idle),
    .bus_done     (bus_done),
    .bus_rdata    (bus_rdata),
    .reg_valid    (bus_reg_valid),
    .reg_update   (bus_reg_update),
    .reg_write    (bus_reg_write),
    .reg_addr     (bus_reg_addr),
    .reg_wdata    (bus_reg_wdata),
    .reg_ready    (spine_reg_ready),
    .reg_rvalid   (spine_reg_rvalid),
    .reg_rdata    (spine_reg_rdata),
    .lane_ready   (spine_lane_ready),
    .lanes_ready  (lanes_ready),
    .tone_write   (tone_request_write),
    .tone_read    (tone_request_read),
    .tone_addr    (tone_request_addr),
    .tone_wdata   (tone_request_wdata),
    .tone_rdata   (tone_rdata),
    .skew_write   (skew_request_write),
    .skew_read    (skew_request_read),
    .skew_addr    (skew_request_addr),
    .skew_wdata   (skew_request_wdata),
    .skew_rdata   (skew_rdata),
    .lock         (lock),
    .upd_enable   (upd_enable),
    .slots_granted(slots_granted),
    .signs_sent   (signs_sent),
    .ctrl         (ctrl),
    .upd_period   (upd_period)
  );

  // register the requests beside the tone loop, west strip
  bgcal_reg_port #(
    .AW(6)
  ) u_tone_port (
    .sclk   (sclk),
    .rst_n  (west_rst_n),
    .scan_en(scan_en),
    .write_i(tone_request_write),
    .read_i (tone_request_read),
    .addr_i (tone_request_addr),
    .wdata_i(tone_request_wdata),
    .write_o(tone_write),
    .read_o (tone_read),
    .addr_o (tone_addr),
    .wdata_o(tone_wdata)
  );

  // register the requests beside the estimator, east strip
  bgcal_reg_port #(
    .AW(4)
  ) u_skew_port (
    .sclk   (sclk),
    .rst_n  (east_rst_n),
    .scan_en(scan_en),
    .write_i(skew_request_write),
    .read_i (skew_request_read),
    .addr_i (skew_request_addr),
    .wdata_i(skew_request_wdata),
    .write_o(skew_write),
    .read_o (skew_read),
    .addr_o (skew_addr),
    .wdata_o(skew_wdata)
  );

  // cross requests between the clocks
  bgcal_cfg_cross u_cross (
    .cclk        (cclk),
    .config_rst_n(config_cross_rst_n),
    .req_start   (req_start),
    .req_cancel  (req_cancel),
    .req_write   (req_write),
    .req_target  (req_target),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .cross_ready (cross_ready),
    .cross_idle  (cross_idle),
    .cross_done  (cross_done),
    .cross_rdata (cross_rdata),
    .sclk        (sclk),
    .sample_rst_n(sample_cross_rst_n),
    .scan_en     (scan_en),
    .lanes_ready (lanes_ready),
    .bus_idle    (bus_idle),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata),
    .bus_start   (bus_start),
    .bus_write   (bus_write),
    .bus_target  (bus_target),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata)
  );

  // parse the packets, cclk
  bgcal_cfg_parser u_parser (
    .cclk         (cclk),
    .rst_n        (config_rst_n),
    .scan_en      (scan_en),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_data  (cfg_in_data),
    .cfg_in_ready (cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data (cfg_out_data),
    .cfg_out_ready(cfg_out_ready),
    .cross_ready  (cross_ready),
    .cross_idle   (cross_idle),
    .cross_done   (cross_done),
    .cross_rdata  (cross_rdata),
    .req_start    (req_start),
    .req_cancel   (req_cancel),
    .req_write    (req_write),
    .req_target   (req_target),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata)
  );

endmodule
