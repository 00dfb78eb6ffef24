// Lane coefficient update

module bgcal_lane_update
  import bgcal_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               grant_l1,
  input  logic               valid_l1,
  input  logic               enable_l1,
  input  logic               port_free,
  input  logic               sign_valid,
  input  logic               sign,
  input  logic signed [11:0] x_l2,
  input  logic signed [4:0]  f_l2,
  input  logic signed [12:0] d_l2,
  input  logic [7:0]         address_l2,
  input  logic signed [15:0] x2_l3,
  input  logic signed [15:0] dx_l4,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [15:0] x3_l5,
  input  logic signed [15:0] x4_l5,
  /* verilator lint_on UNUSEDSIGNAL */
  // step exponents as they will stand after the coming edge
  input  logic [4:0]         mu_offset,
  input  logic [4:0]         mu_gain,
  input  logic [4:0]         mu_c2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]         mu_c3,
  input  logic [4:0]         mu_c4,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]         mu_h0,
  input  logic [4:0]         mu_h1,
  input  logic [4:0]         mu_h2,
  input  logic [4:0]         mu_h3,
  input  logic [31:0]        offset_acc,
  input  logic [31:0]        gain_acc,
  input  logic [31:0]        c2_acc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        c3_acc,
  input  logic [31:0]        c4_acc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]        bank_a_data,
  input  logic [63:0]        bank_b_data,
  output logic               accept,
  output logic               drop,
  output logic               busy,
  output logic               bank_read,
  output logic               write,
  output logic [7:0]         address,
  output logic [31:0]        offset_next,
  output logic [31:0]        gain_next,
  output logic [31:0]        c2_next,
  output logic [31:0]        c3_next,
  output logic [31:0]        c4_next,
  output logic [31:0]        h0_next,
  output logic [31:0]        h1_next,
  output logic [31:0]        h2_next,
  output logic [31:0]        h3_next
);

  localparam logic signed [15:0] UNIT = 16'sd32767;

  function automatic logic [32:0] scale(input logic signed [15:0] basis, input logic [4:0] mu);
    logic signed [31:0] shifted;
    shifted = $signed({basis, 16'h0000}) >>> mu;
    scale = {mu == 5'd31, shifted};
  endfunction

  logic [4:0] phase;
  logic       apply;
  logic       sum_enable;

  logic       first_clk;
  logic       x2_clk;
  logic       dx_clk;
  logic       step_clk;
  logic       sum_clk;

  logic signed [11:0] x_q;
  logic signed [4:0]  f_q;
  logic signed [12:0] d_q;
  logic signed [15:0] x2_q;
  logic signed [15:0] dx_q;

  logic [32:0] offset_step;
  logic [32:0] gain_step;
  logic [32:0] c2_step;
  logic [32:0] h0_step;
  logic [32:0] h1_step;
  logic [32:0] h2_step;
  logic [32:0] h3_step;

  logic [31:0] offset_sum;
  logic [31:0] gain_sum;
  logic [31:0] c2_sum;
  logic [31:0] h0_sum;
  logic [31:0] h1_sum;
  logic [31:0] h2_sum;
  logic [31:0] h3_sum;

  // accept a grant with a valid sample and a free port
  assign accept = grant_l1 & valid_l1 & enable_l1 & port_free & ~busy;
  assign drop = grant_l1 & ~accept;

  // Count the update from G+1 to G+16, so that the port is free again after G+17.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (accept) begin
      phase <= 5'd1;
    end else if (phase == 5'd16) begin
      phase <= '0;
    end else if (phase != '0) begin
      phase <= phase + 5'd1;
    end
  end

  assign busy = phase != '0;
  assign bank_read = phase == 5'd1;

  // apply only with a valid sign at G+15
  assign sum_enable = (phase == 5'd15) & sign_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= sum_enable;
    end
  end

  assign write = apply;

  // capture the granted sample's basis terms as it passes
  bgcal_clock_gate u_first_gate (
    .clk_i         (clk),
    .enable_i      (phase == 5'd1),
    .test_enable_i (scan_en),
    .clk_o         (first_clk)
  );

  always_ff @(posedge first_clk) begin
    x_q <= x_l2;
    f_q <= f_l2;
    d_q <= d_l2;
    address <= address_l2;
  end

  bgcal_clock_gate u_x2_gate (
    .clk_i         (clk),
    .enable_i      (phase == 5'd2),
    .test_enable_i (scan_en),
    .clk_o         (x2_clk)
  );

  always_ff @(posedge x2_clk) begin
    x2_q <= x2_l3;
  end

  bgcal_clock_gate u_dx_gate (
    .clk_i         (clk),
    .enable_i      (phase == 5'd3),
    .test_enable_i (scan_en),
    .clk_o         (dx_clk)
  );

  always_ff @(posedge dx_clk) begin
    dx_q <= dx_l4;
  end

  // Scale the basis terms on the cycle before the sign arrives, with the step
  // exponents that stand at G+16, so that the sign cycle holds only the adders.
  bgcal_clock_gate u_step_gate (
    .clk_i         (clk),
    .enable_i      (phase == 5'd14),
    .test_enable_i (scan_en),
    .clk_o         (step_clk)
  );

  always_ff @(posedge step_clk) begin
    offset_step <= scale(UNIT, mu_offset);
    gain_step <= scale({x_q, 4'h0}, mu_gain);
    c2_step <= scale(x2_q, mu_c2);
    h0_step <= scale(UNIT, mu_h0);
    h1_step <= scale({f_q, 11'h000}, mu_h1);
    h2_step <= scale({d_q, 3'h0}, mu_h2);
    h3_step <= scale(dx_q, mu_h3);
  end

  // step every coefficient of the entry and of the phase
  bgcal_lane_lms u_offset (
    .acc       (offset_acc),
    .increment (offset_step[31:0]),
    .freeze    (offset_step[32]),
    .neg       (sign),
    .acc_next  (offset_sum)
  );

  bgcal_lane_lms u_gain (
    .acc       (gain_acc),
    .increment (gain_step[31:0]),
    .freeze    (gain_step[32]),
    .neg       (sign),
    .acc_next  (gain_sum)
  );

  bgcal_lane_lms u_c2 (
    .acc       (c2_acc),
    .increment (c2_step[31:0]),
    .freeze    (c2_step[32]),
    .neg       (sign),
    .acc_next  (c2_sum)
  );

  bgcal_lane_lms u_h0 (
    .acc       (bank_a_data[31:0]),
    .increment (h0_step[31:0]),
    .freeze    (h0_step[32]),
    .neg       (sign),
    .acc_next  (h0_sum)
  );

  bgcal_lane_lms u_h1 (
    .acc       (bank_a_data[63:32]),
    .increment (h1_step[31:0]),
    .freeze    (h1_step[32]),
    .neg       (sign),
    .acc_next  (h1_sum)
  );

  bgcal_lane_lms u_h2 (
    .acc       (bank_b_data[31:0]),
    .increment (h2_step[31:0]),
    .freeze    (h2_step[32]),
    .neg       (sign),
    .acc_next  (h2_sum)
  );

  bgcal_lane_lms u_h3 (
    .acc       (bank_b_data[63:32]),
    .increment (h3_step[31:0]),
    .freeze    (h3_step[32]),
    .neg       (sign),
    .acc_next  (h3_sum)
  );

  // register the sums at G+16
  bgcal_clock_gate u_sum_gate (
    .clk_i         (clk),
    .enable_i      (sum_enable),
    .test_enable_i (scan_en),
    .clk_o         (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    offset_next <= offset_sum;
    gain_next <= gain_sum;
    c2_next <= c2_sum;
    h0_next <= h0_sum;
    h1_next <= h1_sum;
    h2_next <= h2_sum;
    h3_next <= h3_sum;
  end

  // c3 updater
  if (CORR_ORDER >= 3) begin : g_c3
    logic               x3_clk;
    logic signed [15:0] x3_q;
    logic [32:0]        c3_step;
    logic [31:0]        c3_sum;

    bgcal_clock_gate u_x3_gate (
      .clk_i         (clk),
      .enable_i      (phase == 5'd4),
      .test_enable_i (scan_en),
      .clk_o         (x3_clk)
    );

    always_ff @(posedge x3_clk) begin
      x3_q <= x3_l5;
    end

    always_ff @(posedge step_clk) begin
      c3_step <= scale(x3_q, mu_c3);
    end

    bgcal_lane_lms u_c3 (
      .acc       (c3_acc),
      .increment (c3_step[31:0]),
      .freeze    (c3_step[32]),
      .neg       (sign),
      .acc_next  (c3_sum)
    );

    always_ff @(posedge sum_clk) begin
      c3_next <= c3_sum;
    end
  end else begin : g_no_c3
    assign c3_next = '0;
  end

  // c4 updater
  if (CORR_ORDER == 4) begin : g_c4
    logic               x4_clk;
    logic signed [15:0] x4_q;
    logic [32:0]        c4_step;
    logic [31:0]        c4_sum;

    bgcal_clock_gate u_x4_gate (
      .clk_i         (clk),
      .enable_i      (phase == 5'd4),
      .test_enable_i (scan_en),
      .clk_o         (x4_clk)
    );

    always_ff @(posedge x4_clk) begin
      x4_q <= x4_l5;
    end

    always_ff @(posedge step_clk) begin
      c4_step <= scale(x4_q, mu_c4);
    end

    bgcal_lane_lms u_c4 (
      .acc       (c4_acc),
      .increment (c4_step[31:0]),
      .freeze    (c4_step[32]),
      .neg       (sign),
      .acc_next  (c4_sum)
    );

    always_ff @(posedge sum_clk) begin
      c4_next <= c4_sum;
    end
  end else begin : g_no_c4
    assign c4_next = '0;
  end

endmodule
