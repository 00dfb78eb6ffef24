// Tone replica rotation

module bgcal_tone_rotate (
  input  logic               sclk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot,
  input  logic [2:0]         lane,
  input  logic signed [19:0] x1,
  input  logic signed [19:0] x2,
  input  logic [7:0][17:0]   rot_c,
  input  logic [7:0][17:0]   rot_d,
  input  logic               negate,
  input  logic               first,
  input  logic               second,
  input  logic               third,
  input  logic               fourth,
  input  logic               hold,
  input  logic               update,
  output logic signed [14:0] replica
);

  logic               save_clk;
  logic signed [17:0] d_q;
  logic signed [19:0] b_q;
  logic               operand_enable;
  logic               operand_clk;
  logic signed [17:0] coefficient_q;
  logic [9:0]         negative_q;
  logic [9:0]         single_q;
  logic [9:0]         double_q;
  logic               partial_enable;
  logic               partial_clk;
  logic signed [28:0] high_q;
  logic signed [28:0] low_q;
  logic signed [37:0] joined;
  logic               ca_clk;
  logic signed [37:0] ca_q;
  logic               db_clk;
  logic signed [37:0] db_q;
  logic [39:0]        flip;
  logic signed [39:0] total;
  logic signed [21:0] signed_value;
  logic               value_clk;
  logic signed [14:0] value_q;
  logic               hold_clk;
  logic signed [14:0] hold_q;
  logic               replica_enable;
  logic               replica_clk;
  logic signed [14:0] replica_q;

  // Recode a state word into radix-4 digits -2 to 2, each as its sign, a
  // single and a double of the coefficient. The operand stage has the time
  // for it, and the multiplier then starts from the digits.
  function automatic logic [29:0] recode(input logic signed [19:0] value);
    logic [9:0] negative;
    logic [9:0] single;
    logic [9:0] double;
    logic       below;
    for (int i = 0; i < 10; i++) begin
      below = (i == 0) ? 1'b0 : value[2 * i - 1];
      single[i] = value[2 * i] ^ below;
      double[i] = (value[2 * i + 1] & ~value[2 * i] & ~below) | (~value[2 * i + 1] & value[2 * i] & below);
      negative[i] = value[2 * i + 1] & ~(value[2 * i] & below);
    end
    return {negative, single, double};
  endfunction

  // sum five digits' multiples of a coefficient, digit r weighing 4^r
  function automatic logic signed [28:0] digit_product(input logic signed [17:0] coefficient,
                                                       input logic [4:0] negative,
                                                       input logic [4:0] single,
                                                       input logic [4:0] double);
    logic signed [19:0] magnitude;
    logic signed [19:0] row;
    logic signed [28:0] sum;
    sum = '0;
    for (int r = 0; r < 5; r++) begin
      magnitude = '0;
      if (single[r]) begin
        magnitude = 20'(coefficient);
      end else if (double[r]) begin
        magnitude = 20'(coefficient) <<< 1;
      end
      row = negative[r] ? ~magnitude : magnitude;
      sum = sum + (29'(row) <<< (2 * r)) + (29'(negative[r]) << (2 * r));
    end
    return sum;
  endfunction

  // keep x2 and its constant for the second product (edge A+2)
  bgcal_clock_gate u_save_cg (
    .clk_i        (sclk),
    .enable_i     (slot),
    .test_enable_i(scan_en),
    .clk_o        (save_clk)
  );

  always_ff @(posedge save_clk) begin
    d_q <= rot_d[lane];
    b_q <= x2;
  end

  // one multiplier takes c * x1, then d * x2 (operands on A+2 and A+3)
  assign operand_enable = slot | first;

  bgcal_clock_gate u_operand_cg (
    .clk_i        (sclk),
    .enable_i     (operand_enable),
    .test_enable_i(scan_en),
    .clk_o        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (first) begin
      coefficient_q <= d_q;
      {negative_q, single_q, double_q} <= recode(b_q);
    end else begin
      coefficient_q <= rot_c[lane];
      {negative_q, single_q, double_q} <= recode(x1);
    end
  end

  // multiply by the low and the high five digits (A+3 and A+4)
  assign partial_enable = first | second;

  bgcal_clock_gate u_partial_cg (
    .clk_i        (sclk),
    .enable_i     (partial_enable),
    .test_enable_i(scan_en),
    .clk_o        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    high_q <= digit_product(coefficient_q, negative_q[9:5], single_q[9:5], double_q[9:5]);
    low_q <= digit_product(coefficient_q, negative_q[4:0], single_q[4:0], double_q[4:0]);
  end

  // join the halves (A+4 and A+5)
  assign joined = (38'(high_q) <<< 10) + 38'(low_q);

  bgcal_clock_gate u_ca_cg (
    .clk_i        (sclk),
    .enable_i     (second),
    .test_enable_i(scan_en),
    .clk_o        (ca_clk)
  );

  always_ff @(posedge ca_clk) begin
    ca_q <= joined;
  end

  bgcal_clock_gate u_db_cg (
    .clk_i        (sclk),
    .enable_i     (third),
    .test_enable_i(scan_en),
    .clk_o        (db_clk)
  );

  always_ff @(posedge db_clk) begin
    db_q <= joined;
  end

  // add, round, take the loop's polarity and saturate (A+6)
  // The polarity enters the sum itself: -rnd(v, 18) is (-v + 2^17 - 1) >>> 18,
  // and -v is the sum of the inverted products plus two, so no negation
  // follows the add.
  assign flip = {40{negate}};
  assign total = $signed((40'(ca_q) ^ flip) + (40'(db_q) ^ flip) + 40'd131072 + 40'(negate));
  assign signed_value = 22'(total >>> 18);

  bgcal_clock_gate u_value_cg (
    .clk_i        (sclk),
    .enable_i     (fourth),
    .test_enable_i(scan_en),
    .clk_o        (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (signed_value > 22'sd16383) begin
      value_q <= 15'sd16383;
    end else if (signed_value < -22'sd16384) begin
      value_q <= -15'sd16384;
    end else begin
      value_q <= signed_value[14:0];
    end
  end

  // Hold the value until edge A+13. Slots can come every four cycles, so
  // each register keeps one slot's value for at most four cycles.
  bgcal_clock_gate u_hold_cg (
    .clk_i        (sclk),
    .enable_i     (hold),
    .test_enable_i(scan_en),
    .clk_o        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= value_q;
  end

  assign replica_enable = update | ~rst_n;

  bgcal_clock_gate u_replica_cg (
    .clk_i        (sclk),
    .enable_i     (replica_enable),
    .test_enable_i(scan_en),
    .clk_o        (replica_clk)
  );

  always_ff @(posedge replica_clk) begin
    if (!rst_n) begin
      replica_q <= '0;
    end else begin
      replica_q <= hold_q;
    end
  end

  assign replica = replica_q;

endmodule
