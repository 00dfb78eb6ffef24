// Lane basis terms

module bgcal_lane_basis
  import bgcal_pkg::*;
(
  input  logic               clk,
  input  logic signed [11:0] x_l1,
  input  logic signed [11:0] prev_l1,
  input  logic signed [11:0] next_l1,
  output logic signed [11:0] x_l2,
  output logic signed [12:0] d_l2,
  output logic signed [4:0]  f_l2,
  output logic [6:0]         seg_l2,
  output logic               sgn_l2,
  output logic               sgn_l3,
  output logic signed [15:0] x2_l3,
  output logic signed [4:0]  f_l4,
  output logic signed [12:0] d_l4,
  output logic signed [15:0] dx_l4,
  output logic signed [15:0] x3_l5,
  output logic signed [15:0] x4_l5
);

  logic signed [12:0] d_l3;
  logic signed [4:0]  f_l3;

  // stage L2: neighbour difference
  always_ff @(posedge clk) begin
    x_l2 <= x_l1;
    d_l2 <= 13'(next_l1) - 13'(prev_l1);
  end

  // table address and position from the offset-binary sample
  assign seg_l2 = {~x_l2[11], x_l2[10:5]};
  assign f_l2 = {~x_l2[4], x_l2[3:0]};
  assign sgn_l2 = d_l2[12];

  // stages L2 and L3: x2
  bgcal_lane_product #(
    .COEF_WIDTH    (12),
    .OPERAND_WIDTH (12),
    .LOW_WIDTH     (6),
    .SHIFT         (7),
    .TERM_WIDTH    (16),
    .SATURATE      (1'b1)
  ) u_square (
    .clk     (clk),
    .coef    (x_l1),
    .operand (x_l1),
    .term    (x2_l3)
  );

  always_ff @(posedge clk) begin
    d_l3 <= d_l2;
    f_l3 <= f_l2;
    sgn_l3 <= sgn_l2;
  end

  // stages L3 and L4: dx
  bgcal_lane_product #(
    .COEF_WIDTH    (13),
    .OPERAND_WIDTH (12),
    .LOW_WIDTH     (6),
    .SHIFT         (8),
    .TERM_WIDTH    (16),
    .SATURATE      (1'b1)
  ) u_slope (
    .clk     (clk),
    .coef    (d_l2),
    .operand (x_l2),
    .term    (dx_l4)
  );

  always_ff @(posedge clk) begin
    d_l4 <= d_l3;
    f_l4 <= f_l3;
  end

  // stages L4 and L5: x3
  if (CORR_ORDER >= 3) begin : g_cube
    logic signed [11:0] x_l3;

    always_ff @(posedge clk) begin
      x_l3 <= x_l2;
    end

    bgcal_lane_product #(
      .COEF_WIDTH    (16),
      .OPERAND_WIDTH (12),
      .LOW_WIDTH     (6),
      .SHIFT         (11),
      .TERM_WIDTH    (16),
      .SATURATE      (1'b1)
    ) u_cube (
      .clk     (clk),
      .coef    (x2_l3),
      .operand (x_l3),
      .term    (x3_l5)
    );
  end else begin : g_no_cube
    assign x3_l5 = '0;
  end

  // stages L4 and L5: x4
  if (CORR_ORDER == 4) begin : g_fourth
    bgcal_lane_product #(
      .COEF_WIDTH    (16),
      .OPERAND_WIDTH (16),
      .LOW_WIDTH     (8),
      .SHIFT         (15),
      .TERM_WIDTH    (16),
      .SATURATE      (1'b1)
    ) u_fourth (
      .clk     (clk),
      .coef    (x2_l3),
      .operand (x2_l3),
      .term    (x4_l5)
    );
  end else begin : g_no_fourth
    assign x4_l5 = '0;
  end

endmodule
