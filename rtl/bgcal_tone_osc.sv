// Tone waveguide oscillator

module bgcal_tone_osc (
  input  logic               sclk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               run,
  input  logic               slot,
  input  logic signed [19:0] init,
  input  logic signed [17:0] wf_next,
  input  logic        [17:0] wa_next,
  output logic signed [19:0] x1,
  output logic signed [19:0] x2,
  output logic signed [17:0] wf,
  output logic        [17:0] wa
);

  localparam logic signed [19:0] INIT_RESET = 20'sh08000;
  localparam logic        [17:0] WORD_ONE = 18'h20000;

  logic [1:0]         settle_q;
  logic               init_load;
  logic               step;
  logic               load;
  logic               state_enable;
  logic               state_clk;
  logic signed [19:0] x1_q;
  logic signed [19:0] x2_q;
  logic signed [17:0] wf_q;
  logic        [17:0] wa_q;
  logic signed [20:0] sum;
  logic signed [38:0] wf_product;
  logic signed [21:0] t;
  logic signed [22:0] x1_wide;
  logic signed [22:0] u;
  logic signed [41:0] wa_product;
  logic signed [24:0] x2_wide;
  logic signed [19:0] x1_next;
  logic signed [19:0] x2_next;

  function automatic logic signed [19:0] sat20_23(input logic signed [22:0] value);
    if (value > 23'sd524287) begin
      return 20'sd524287;
    end
    if (value < -23'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [19:0] sat20_25(input logic signed [24:0] value);
    if (value > 25'sd524287) begin
      return 20'sd524287;
    end
    if (value < -25'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  // step once a slot, hold the initial state while stopped
  assign init_load = ~run;
  assign step = slot & run & (settle_q == 2'd0);
  assign load = init_load | step;

  // count the cycles since the last load
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      settle_q <= 2'd3;
    end else if (load) begin
      settle_q <= 2'd3;
    end else if (settle_q != 2'd0) begin
      settle_q <= settle_q - 2'd1;
    end
  end

  // next state through both multipliers
  assign sum = 21'(x1_q) + 21'(x2_q);
  assign wf_product = 39'(wf_q) * 39'(sum);
  assign t = 22'((wf_product + 39'sd65536) >>> 17);
  assign x1_wide = 23'(t) - 23'(x2_q);
  assign u = 23'(t) + 23'(x1_q);
  assign wa_product = 42'($signed({1'b0, wa_q})) * 42'(u);
  assign x2_wide = 25'((wa_product + 42'sd65536) >>> 17);
  assign x1_next = sat20_23(x1_wide);
  assign x2_next = sat20_25(x2_wide);

  // state and control words
  assign state_enable = load | ~rst_n;

  bgcal_clock_gate u_state_cg (
    .clk_i        (sclk),
    .enable_i     (state_enable),
    .test_enable_i(scan_en),
    .clk_o        (state_clk)
  );

  // The path from these four registers through both multipliers back into
  // x1_q and x2_q takes about 2 ns at SS. It is timed as a four-cycle
  // multicycle path, which holds because a step never follows a load within
  // three cycles (settle_q, checked below).
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      x1_q <= INIT_RESET;
      x2_q <= '0;
      wf_q <= '0;
      wa_q <= WORD_ONE;
    end else if (init_load) begin
      x1_q <= init;
      x2_q <= '0;
      wf_q <= wf_next;
      wa_q <= wa_next;
    end else begin
      x1_q <= x1_next;
      x2_q <= x2_next;
      wf_q <= wf_next;
      wa_q <= wa_next;
    end
  end

  // Judge the check below only once the synchronized reset has been seen low,
  // because a random start can hold a step and loads before it. Only the
  // assertion reads the flag, so synthesis drops it.
  bit reset_seen = 1'b0;

  always @(posedge sclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check the multicycle condition
  step_spacing : assert property (
    @(posedge sclk) disable iff (!rst_n || !reset_seen)
    step |-> !$past(load, 1) && !$past(load, 2) && !$past(load, 3)
  );

  assign x1 = x1_q;
  assign x2 = x2_q;
  assign wf = wf_q;
  assign wa = wa_q;

endmodule
