// Bluefin-BGCAL lane

module bgcal_lane
  import bgcal_pkg::*;
(
  input  logic                   sclk,
  input  logic                   rst_n,
  input  logic                   smp_valid,
  input  logic [XW-1:0]          smp_prev,
  input  logic [XW-1:0]          smp_cur,
  input  logic [XW-1:0]          smp_next,
  output logic                   cor_valid,
  output logic [YW-1:0]          cor_data,
  input  logic                   upd_grant,
  input  logic                   upd_sign_valid,
  input  logic                   upd_sign,
  input  logic                   upd_enable,
  input  logic [1:0]             skew_step,
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [REG_AW-1:0]      reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ready,
  output logic                   reg_rvalid,
  output logic [31:0]            reg_rdata,
  output logic                   lane_ready,
  input  logic                   scan_en,
  // Scan chains are stitched after synthesis, so these stay open in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0] scan_out
);

  // input registers (stage L1)
  logic               smp_valid_q;
  logic signed [11:0] smp_prev_q;
  logic signed [11:0] smp_cur_q;
  logic signed [11:0] smp_next_q;
  logic               upd_grant_q;
  logic               upd_sign_valid_q;
  logic               upd_sign_q;
  logic               upd_enable_q;
  logic [1:0]         skew_step_q;
  logic               reg_valid_q;
  logic               reg_write_q;
  logic [10:0]        reg_addr_q;
  logic [31:0]        reg_wdata_q;
  logic               request_clk;

  // basis terms
  logic signed [11:0] x_l2;
  logic signed [12:0] d_l2;
  logic signed [4:0]  f_l2;
  logic [6:0]         seg_l2;
  logic               sgn_l2;
  logic               sgn_l3;
  logic signed [15:0] x2_l3;
  logic signed [4:0]  f_l4;
  logic signed [12:0] d_l4;
  logic signed [15:0] dx_l4;
  logic signed [15:0] x3_l5;
  logic signed [15:0] x4_l5;
  logic               valid_l2;

  // coefficients
  logic [31:0] offset_acc;
  logic [31:0] gain_acc;
  logic [31:0] c2_acc;
  logic [31:0] c3_acc;
  logic [31:0] c4_acc;
  logic [15:0] tau;
  // step exponents as they will stand after the coming edge
  logic [4:0]  mu_offset;
  logic [4:0]  mu_gain;
  logic [4:0]  mu_c2;
  logic [4:0]  mu_c3;
  logic [4:0]  mu_c4;
  logic [4:0]  mu_h0;
  logic [4:0]  mu_h1;
  logic [4:0]  mu_h2;
  logic [4:0]  mu_h3;

  // update
  logic        update_accept;
  logic        update_drop;
  logic        update_busy;
  logic        update_read;
  logic        update_write;
  logic [7:0]  update_address;
  logic [31:0] offset_next;
  logic [31:0] gain_next;
  logic [31:0] c2_next;
  logic [31:0] c3_next;
  logic [31:0] c4_next;
  logic [31:0] h0_next;
  logic [31:0] h1_next;
  logic [31:0] h2_next;
  logic [31:0] h3_next;

  logic        rst_q_n;

  // table port and banks
  logic        clear_done;
  logic        port_free;
  logic        table_start;
  logic        table_done;
  logic [31:0] table_data;
  logic        bank_a_enable;
  logic        bank_b_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_a_write_data;
  logic [63:0] bank_b_write_data;
  logic [63:0] bank_a_data;
  logic [63:0] bank_b_data;
  logic [1:0]  coef_write_enable;
  logic [6:0]  coef_write_address;
  logic [63:0] coef_write_data;
  logic [63:0] coef_write_mask;
  logic [63:0] coef_word0;
  logic [63:0] coef_word1;

  // register the reset, which then fans out inside the lane
  always_ff @(posedge sclk) begin
    rst_q_n <= rst_n;
  end

  // register the sample, update and control inputs
  always_ff @(posedge sclk) begin
    if (!rst_q_n) begin
      smp_valid_q <= 1'b0;
      upd_grant_q <= 1'b0;
      upd_sign_valid_q <= 1'b0;
      upd_enable_q <= 1'b0;
      skew_step_q <= 2'b00;
      reg_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid & clear_done;
      upd_grant_q <= upd_grant;
      upd_sign_valid_q <= upd_sign_valid;
      upd_enable_q <= upd_enable;
      skew_step_q <= skew_step;
      reg_valid_q <= reg_valid;
    end
  end

  always_ff @(posedge sclk) begin
    smp_prev_q <= smp_prev;
    smp_cur_q <= smp_cur;
    smp_next_q <= smp_next;
    upd_sign_q <= upd_sign;
  end

  // hold each request word until the next request
  bgcal_clock_gate u_request_gate (
    .clk_i         (sclk),
    .enable_i      (reg_valid),
    .test_enable_i (scan_en),
    .clk_o         (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_write_q <= reg_write;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // basis terms
  bgcal_lane_basis u_basis (
    .clk     (sclk),
    .x_l1    (smp_cur_q),
    .prev_l1 (smp_prev_q),
    .next_l1 (smp_next_q),
    .x_l2    (x_l2),
    .d_l2    (d_l2),
    .f_l2    (f_l2),
    .seg_l2  (seg_l2),
    .sgn_l2  (sgn_l2),
    .sgn_l3  (sgn_l3),
    .x2_l3   (x2_l3),
    .f_l4    (f_l4),
    .d_l4    (d_l4),
    .dx_l4   (dx_l4),
    .x3_l5   (x3_l5),
    .x4_l5   (x4_l5)
  );

  // coefficient banks, read at stage L3 for the sample's slope sign
  bgcal_coef_bank u_coef_bank0 (
    .clk           (sclk),
    .read_enable   (valid_l2 & ~sgn_l2),
    .read_address  (seg_l2),
    .read_data     (coef_word0),
    .write_enable  (coef_write_enable[0]),
    .write_address (coef_write_address),
    .write_data    (coef_write_data),
    .write_mask    (coef_write_mask)
  );

  bgcal_coef_bank u_coef_bank1 (
    .clk           (sclk),
    .read_enable   (valid_l2 & sgn_l2),
    .read_address  (seg_l2),
    .read_data     (coef_word1),
    .write_enable  (coef_write_enable[1]),
    .write_address (coef_write_address),
    .write_data    (coef_write_data),
    .write_mask    (coef_write_mask)
  );

  // correction sum
  bgcal_lane_correct u_correct (
    .clk       (sclk),
    .rst_n     (rst_q_n),
    .valid_l1  (smp_valid_q),
    .x_l2      (x_l2),
    .d_l2      (d_l2),
    .sgn_l3    (sgn_l3),
    .x2_l3     (x2_l3),
    .f_l4      (f_l4),
    .d_l4      (d_l4),
    .dx_l4     (dx_l4),
    .x3_l5     (x3_l5),
    .x4_l5     (x4_l5),
    .word0     (coef_word0),
    .word1     (coef_word1),
    .offset    (offset_acc[31:16]),
    .gain      (gain_acc[31:16]),
    .c2        (c2_acc[31:16]),
    .c3        (c3_acc[31:16]),
    .c4        (c4_acc[31:16]),
    .tau       (tau),
    .valid_l2  (valid_l2),
    .cor_valid (cor_valid),
    .cor_data  (cor_data)
  );

  // coefficient update
  bgcal_lane_update u_update (
    .clk         (sclk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .grant_l1    (upd_grant_q),
    .valid_l1    (smp_valid_q),
    .enable_l1   (upd_enable_q),
    .port_free   (port_free),
    .sign_valid  (upd_sign_valid_q),
    .sign        (upd_sign_q),
    .x_l2        (x_l2),
    .f_l2        (f_l2),
    .d_l2        (d_l2),
    .address_l2  ({sgn_l2, seg_l2}),
    .x2_l3       (x2_l3),
    .dx_l4       (dx_l4),
    .x3_l5       (x3_l5),
    .x4_l5       (x4_l5),
    .mu_offset   (mu_offset),
    .mu_gain     (mu_gain),
    .mu_c2       (mu_c2),
    .mu_c3       (mu_c3),
    .mu_c4       (mu_c4),
    .mu_h0       (mu_h0),
    .mu_h1       (mu_h1),
    .mu_h2       (mu_h2),
    .mu_h3       (mu_h3),
    .offset_acc  (offset_acc),
    .gain_acc    (gain_acc),
    .c2_acc      (c2_acc),
    .c3_acc      (c3_acc),
    .c4_acc      (c4_acc),
    .bank_a_data (bank_a_data),
    .bank_b_data (bank_b_data),
    .accept      (update_accept),
    .drop        (update_drop),
    .busy        (update_busy),
    .bank_read   (update_read),
    .write       (update_write),
    .address     (update_address),
    .offset_next (offset_next),
    .gain_next   (gain_next),
    .c2_next     (c2_next),
    .c3_next     (c3_next),
    .c4_next     (c4_next),
    .h0_next     (h0_next),
    .h1_next     (h1_next),
    .h2_next     (h2_next),
    .h3_next     (h3_next)
  );

  // registers
  bgcal_lane_regs u_regs (
    .clk             (sclk),
    .rst_n           (rst_q_n),
    .scan_en         (scan_en),
    .request_valid   (reg_valid_q),
    .request_write   (reg_write_q),
    .request_address (reg_addr_q),
    .request_data    (reg_wdata_q),
    .skew_step       (skew_step_q),
    .table_done      (table_done),
    .table_data      (table_data),
    .clear_done      (clear_done),
    .update_busy     (update_busy),
    .grant_accept    (update_accept),
    .grant_drop      (update_drop),
    .update_write    (update_write),
    .offset_next     (offset_next),
    .gain_next       (gain_next),
    .c2_next         (c2_next),
    .c3_next         (c3_next),
    .c4_next         (c4_next),
    .table_start     (table_start),
    .offset_acc      (offset_acc),
    .gain_acc        (gain_acc),
    .c2_acc          (c2_acc),
    .c3_acc          (c3_acc),
    .c4_acc          (c4_acc),
    .tau             (tau),
    .mu_offset_ahead (mu_offset),
    .mu_gain_ahead   (mu_gain),
    .mu_c2_ahead     (mu_c2),
    .mu_c3_ahead     (mu_c3),
    .mu_c4_ahead     (mu_c4),
    .mu_h0_ahead     (mu_h0),
    .mu_h1_ahead     (mu_h1),
    .mu_h2_ahead     (mu_h2),
    .mu_h3_ahead     (mu_h3),
    .reg_rvalid      (reg_rvalid),
    .reg_rdata       (reg_rdata)
  );

  // table port, clear and accumulator banks
  bgcal_lane_table u_table (
    .clk                 (sclk),
    .rst_n               (rst_q_n),
    .table_start         (table_start),
    .request_write       (reg_write_q),
    .request_address     (reg_addr_q[9:0]),
    .request_data        (reg_wdata_q),
    .update_accept       (update_accept),
    .update_busy         (update_busy),
    .update_read         (update_read),
    .update_read_address ({sgn_l2, seg_l2}),
    .update_write        (update_write),
    .update_address      (update_address),
    .h0_next             (h0_next),
    .h1_next             (h1_next),
    .h2_next             (h2_next),
    .h3_next             (h3_next),
    .bank_a_data         (bank_a_data),
    .bank_b_data         (bank_b_data),
    .clear_done          (clear_done),
    .port_free           (port_free),
    .table_done          (table_done),
    .table_data          (table_data),
    .reg_ready           (reg_ready),
    .bank_a_enable       (bank_a_enable),
    .bank_b_enable       (bank_b_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_a_write_data   (bank_a_write_data),
    .bank_b_write_data   (bank_b_write_data),
    .coef_write_enable   (coef_write_enable),
    .coef_write_address  (coef_write_address),
    .coef_write_data     (coef_write_data),
    .coef_write_mask     (coef_write_mask)
  );

  bgcal_acc_bank u_acc_bank_a (
    .clk        (sclk),
    .enable     (bank_a_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_a_write_data),
    .read_data  (bank_a_data)
  );

  bgcal_acc_bank u_acc_bank_b (
    .clk        (sclk),
    .enable     (bank_b_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_b_write_data),
    .read_data  (bank_b_data)
  );

  assign lane_ready = clear_done;

  // tie the chain outputs low until scan insertion
  assign scan_out = '0;

endmodule
