// Two-stage rounded product

module bgcal_lane_product #(
  parameter int COEF_WIDTH = 16,
  parameter int OPERAND_WIDTH = 16,
  parameter int LOW_WIDTH = 8,
  parameter int SHIFT = 15,
  parameter int TERM_WIDTH = 17,
  parameter bit SATURATE = 1'b0
) (
  input  logic                            clk,
  input  logic signed [COEF_WIDTH-1:0]    coef,
  input  logic signed [OPERAND_WIDTH-1:0] operand,
  output logic signed [TERM_WIDTH-1:0]    term
);

  // The rounding half must lie above the low partial product, so SHIFT > LOW_WIDTH.
  localparam int HIGH_WIDTH = OPERAND_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = COEF_WIDTH + LOW_WIDTH;
  localparam int HIGH_PRODUCT_WIDTH = COEF_WIDTH + HIGH_WIDTH;
  localparam int MERGED_WIDTH = COEF_WIDTH + HIGH_WIDTH + 1;
  localparam int ROUNDED_WIDTH = MERGED_WIDTH - (SHIFT - LOW_WIDTH);
  localparam logic signed [MERGED_WIDTH-1:0] HALF = MERGED_WIDTH'(2 ** (SHIFT - LOW_WIDTH - 1));

  logic signed [LOW_WIDTH:0]            operand_low;
  logic signed [HIGH_WIDTH-1:0]         operand_high;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_product;
  logic signed [COEF_WIDTH-1:0]         low_product_q;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_product_q;

  // bits below the rounding point and the guard bit are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [LOW_PRODUCT_WIDTH-1:0]  low_product;
  logic signed [MERGED_WIDTH-1:0]       merged;
  logic signed [ROUNDED_WIDTH-1:0]      rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  // split the operand
  assign operand_low = $signed({1'b0, operand[LOW_WIDTH-1:0]});
  assign operand_high = operand[OPERAND_WIDTH-1:LOW_WIDTH];

  // form both partial products
  assign low_product = coef * operand_low;
  assign high_product = coef * operand_high;

  // drop the low bits, which never carry into the kept field
  always_ff @(posedge clk) begin
    low_product_q <= low_product[LOW_PRODUCT_WIDTH-1:LOW_WIDTH];
    high_product_q <= high_product;
  end

  // merge, round and shift
  assign merged = MERGED_WIDTH'(high_product_q) + MERGED_WIDTH'(low_product_q) + HALF;
  assign rounded = merged[MERGED_WIDTH-1:SHIFT-LOW_WIDTH];

  if (SATURATE) begin : g_saturate
    localparam logic signed [TERM_WIDTH-1:0] MAX = {1'b0, {(TERM_WIDTH - 1){1'b1}}};
    localparam logic signed [TERM_WIDTH-1:0] MIN = {1'b1, {(TERM_WIDTH - 1){1'b0}}};

    always_ff @(posedge clk) begin
      if (rounded > ROUNDED_WIDTH'(MAX)) begin
        term <= MAX;
      end else if (rounded < ROUNDED_WIDTH'(MIN)) begin
        term <= MIN;
      end else begin
        term <= rounded[TERM_WIDTH-1:0];
      end
    end
  end else begin : g_wrap
    always_ff @(posedge clk) begin
      term <= rounded[TERM_WIDTH-1:0];
    end
  end

endmodule
