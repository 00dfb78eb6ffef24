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
  logic signed [19:0] state_q;
  logic               partial_enable;
  logic               partial_clk;
  logic signed [28:0] high_q;
  logic signed [27:0] low_q;
  logic signed [37:0] joined;
  logic               ca_clk;
  logic signed [37:0] ca_q;
  logic               db_clk;
  logic signed [37:0] db_q;
  logic signed [38:0] total;
  logic signed [20:0] rounded;
  logic signed [21:0] signed_value;
  logic               value_clk;
  logic signed [14:0] value_q;
  logic               hold_clk;
  logic signed [14:0] hold_q;
  logic               replica_enable;
  logic               replica_clk;
  logic signed [14:0] replica_q;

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
      state_q <= b_q;
    end else begin
      coefficient_q <= rot_c[lane];
      state_q <= x1;
    end
  end

  // multiply in two halves of the state word (A+3 and A+4)
  assign partial_enable = first | second;

  bgcal_clock_gate u_partial_cg (
    .clk_i        (sclk),
    .enable_i     (partial_enable),
    .test_enable_i(scan_en),
    .clk_o        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    high_q <= 29'(coefficient_q) * 29'($signed(state_q[19:9]));
    low_q <= 28'(coefficient_q) * 28'($signed({1'b0, state_q[8:0]}));
  end

  // join the halves (A+4 and A+5)
  assign joined = (38'(high_q) <<< 9) + 38'(low_q);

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
  assign total = 39'(ca_q) + 39'(db_q) + 39'sd131072;
  assign rounded = 21'(total >>> 18);
  assign signed_value = negate ? -22'(rounded) : 22'(rounded);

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
