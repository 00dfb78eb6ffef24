// Lane correction sum

module bgcal_lane_correct
  import bgcal_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid_l1,
  input  logic signed [11:0] x_l2,
  input  logic signed [12:0] d_l2,
  input  logic               sgn_l3,
  input  logic signed [15:0] x2_l3,
  input  logic signed [4:0]  f_l4,
  input  logic signed [12:0] d_l4,
  input  logic signed [15:0] dx_l4,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [15:0] x3_l5,
  input  logic signed [15:0] x4_l5,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]        word0,
  input  logic [63:0]        word1,
  input  logic signed [15:0] offset,
  input  logic signed [15:0] gain,
  input  logic signed [15:0] c2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [15:0] c3,
  input  logic signed [15:0] c4,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [15:0] tau,
  output logic               valid_l2,
  output logic               cor_valid,
  output logic [13:0]        cor_data
);

  // The sum never exceeds 2^19 in magnitude, so 20 bits hold it exactly.
  localparam int SW = 20;

  typedef struct packed {
    logic [SW-1:0] sum;
    logic [SW-1:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [SW-1:0] a, input logic [SW-1:0] b,
                                           input logic [SW-1:0] c);
    logic [SW-2:0] majority;
    majority = (a[SW-2:0] & b[SW-2:0]) | (a[SW-2:0] & c[SW-2:0]) | (b[SW-2:0] & c[SW-2:0]);
    compress.sum = a ^ b ^ c;
    compress.carry = {majority, 1'b0};
  endfunction

  logic [10:2] valid;

  logic signed [16:0] offset_l3;
  logic signed [16:0] offset_l4;
  logic signed [15:0] c2_l3;
  logic signed [17:0] gain_term_l4;
  logic signed [17:0] tau_term_l4;
  logic signed [15:0] h0_l4;
  logic signed [15:0] h1_l4;
  logic signed [15:0] h2_l4;
  logic signed [15:0] h3_l4;
  logic signed [16:0] h1_term_l5;
  logic signed [16:0] c2_term_l5;
  logic signed [17:0] h2_term_l6;
  logic signed [16:0] h3_term_l6;

  carry_save_t stage5_first;
  carry_save_t stage5;
  carry_save_t stage6_first;
  carry_save_t stage6;
  carry_save_t stage7_first;
  carry_save_t stage7;
  carry_save_t stage8;
  carry_save_t sum_l5;
  carry_save_t sum_l6;
  carry_save_t sum_l7;
  carry_save_t sum_l8;

  logic signed [17:0] scaled;
  logic [13:0]        corrected_l10;

  // bits below the rounding point are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0]   h1_product;
  logic signed [SW-1:0] total_l9;
  /* verilator lint_on UNUSEDSIGNAL */

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:2], valid_l1};
    end
  end

  assign valid_l2 = valid[2];

  // Stage L3 samples the coefficient registers. The offset carries the
  // rounding half of the final shift, and gain and tau enter their products.
  always_ff @(posedge clk) begin
    offset_l3 <= 17'(offset) + 17'sd2;
    c2_l3 <= c2;
  end

  bgcal_lane_product #(
    .COEF_WIDTH    (16),
    .OPERAND_WIDTH (12),
    .LOW_WIDTH     (6),
    .SHIFT         (10),
    .TERM_WIDTH    (18)
  ) u_gain (
    .clk     (clk),
    .coef    (gain),
    .operand (x_l2),
    .term    (gain_term_l4)
  );

  bgcal_lane_product #(
    .COEF_WIDTH    (16),
    .OPERAND_WIDTH (13),
    .LOW_WIDTH     (7),
    .SHIFT         (11),
    .TERM_WIDTH    (18)
  ) u_tau (
    .clk     (clk),
    .coef    (tau),
    .operand (d_l2),
    .term    (tau_term_l4)
  );

  // stage L4: table word of the sample's slope sign
  always_ff @(posedge clk) begin
    offset_l4 <= offset_l3;
    {h3_l4, h2_l4, h1_l4, h0_l4} <= sgn_l3 ? word1 : word0;
  end

  // stages L4 and L5: c2 term
  bgcal_lane_product #(
    .COEF_WIDTH    (16),
    .OPERAND_WIDTH (16),
    .LOW_WIDTH     (8),
    .SHIFT         (15),
    .TERM_WIDTH    (17)
  ) u_c2 (
    .clk     (clk),
    .coef    (c2_l3),
    .operand (x2_l3),
    .term    (c2_term_l5)
  );

  // stage L5: h1 term, and offset, gain and h0 less the tau term in carry-save form
  assign h1_product = h1_l4 * f_l4 + 21'sd8;
  assign stage5_first = compress(SW'(offset_l4), SW'(gain_term_l4), SW'(h0_l4));
  assign stage5 = compress(stage5_first.sum, stage5_first.carry, ~SW'(tau_term_l4));

  // The free carry LSB takes the +1 that completes the negation of the tau term.
  always_ff @(posedge clk) begin
    h1_term_l5 <= h1_product[20:4];
    sum_l5.sum <= stage5.sum;
    sum_l5.carry <= {stage5.carry[SW-1:1], 1'b1};
  end

  // stages L5 and L6: h2 and h3 terms
  bgcal_lane_product #(
    .COEF_WIDTH    (16),
    .OPERAND_WIDTH (13),
    .LOW_WIDTH     (7),
    .SHIFT         (11),
    .TERM_WIDTH    (18)
  ) u_h2 (
    .clk     (clk),
    .coef    (h2_l4),
    .operand (d_l4),
    .term    (h2_term_l6)
  );

  bgcal_lane_product #(
    .COEF_WIDTH    (16),
    .OPERAND_WIDTH (16),
    .LOW_WIDTH     (8),
    .SHIFT         (15),
    .TERM_WIDTH    (17)
  ) u_h3 (
    .clk     (clk),
    .coef    (h3_l4),
    .operand (dx_l4),
    .term    (h3_term_l6)
  );

  // stage L6: add the h1 and c2 terms
  assign stage6_first = compress(sum_l5.sum, sum_l5.carry, SW'(h1_term_l5));
  assign stage6 = compress(stage6_first.sum, stage6_first.carry, SW'(c2_term_l5));

  always_ff @(posedge clk) begin
    sum_l6 <= stage6;
  end

  // stage L7: add the h2 and h3 terms
  assign stage7_first = compress(sum_l6.sum, sum_l6.carry, SW'(h2_term_l6));
  assign stage7 = compress(stage7_first.sum, stage7_first.carry, SW'(h3_term_l6));

  always_ff @(posedge clk) begin
    sum_l7 <= stage7;
  end

  // stage L8: add the c3 and c4 terms of the configured order
  if (CORR_ORDER == 2) begin : g_order2
    assign stage8 = sum_l7;
  end else begin : g_order3
    logic signed [15:0] c3_l3;
    logic signed [15:0] c3_l4;
    logic signed [15:0] c3_l5;
    logic signed [16:0] c3_term_l7;
    carry_save_t        stage8_first;

    always_ff @(posedge clk) begin
      c3_l3 <= c3;
      c3_l4 <= c3_l3;
      c3_l5 <= c3_l4;
    end

    bgcal_lane_product #(
      .COEF_WIDTH    (16),
      .OPERAND_WIDTH (16),
      .LOW_WIDTH     (8),
      .SHIFT         (15),
      .TERM_WIDTH    (17)
    ) u_c3 (
      .clk     (clk),
      .coef    (c3_l5),
      .operand (x3_l5),
      .term    (c3_term_l7)
    );

    assign stage8_first = compress(sum_l7.sum, sum_l7.carry, SW'(c3_term_l7));

    if (CORR_ORDER == 4) begin : g_order4
      logic signed [15:0] c4_l3;
      logic signed [15:0] c4_l4;
      logic signed [15:0] c4_l5;
      logic signed [16:0] c4_term_l7;

      always_ff @(posedge clk) begin
        c4_l3 <= c4;
        c4_l4 <= c4_l3;
        c4_l5 <= c4_l4;
      end

      bgcal_lane_product #(
        .COEF_WIDTH    (16),
        .OPERAND_WIDTH (16),
        .LOW_WIDTH     (8),
        .SHIFT         (15),
        .TERM_WIDTH    (17)
      ) u_c4 (
        .clk     (clk),
        .coef    (c4_l5),
        .operand (x4_l5),
        .term    (c4_term_l7)
      );

      assign stage8 = compress(stage8_first.sum, stage8_first.carry, SW'(c4_term_l7));
    end else begin : g_order3_only
      assign stage8 = stage8_first;
    end
  end

  always_ff @(posedge clk) begin
    sum_l8 <= stage8;
  end

  // stage L9: resolve the sum
  always_ff @(posedge clk) begin
    total_l9 <= sum_l8.sum + sum_l8.carry;
  end

  // stage L10: scale to y and saturate
  assign scaled = total_l9[SW-1:2];

  always_ff @(posedge clk) begin
    if (scaled[17:13] != {5{scaled[13]}}) begin
      corrected_l10 <= scaled[17] ? 14'h2000 : 14'h1FFF;
    end else begin
      corrected_l10 <= scaled[13:0];
    end
  end

  // stage L11: output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_data <= '0;
    end else begin
      cor_valid <= valid[10];
      cor_data <= valid[10] ? corrected_l10 : 14'h0000;
    end
  end

endmodule
