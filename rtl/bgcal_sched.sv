// Update scheduler

module bgcal_sched
  import bgcal_pkg::*;
(
  input  logic             sclk,
  input  logic             rst_n,
  input  logic             scan_en,

  // control
  input  logic             run,
  input  logic             window,
  input  logic             adapt,
  input  logic             lock,
  input  logic [7:0]       period,

  // slot strobe toward the alignment register and the tone loop
  output logic             slot,
  output logic [2:0]       slot_lane,
  output logic             upd_enable,

  // grant issued on the alignment register
  input  logic [LANES-1:0] align_grant,

  // grant identity for the error path, one cycle before its input register
  output logic             grant_issued,
  output logic [2:0]       grant_lane,

  output logic [31:0]      slots_granted
);

  // Delay the identity by 13 cycles, so the error-path input register takes
  // it 14 cycles after the alignment register.
  localparam int GRANT_DELAY = 13;

  logic [7:0]                   count_q;
  logic                         slot_q;
  logic [2:0]                   lane_q;
  logic                         enable_q;
  logic                         align_issued;
  logic [2:0]                   align_lane;
  logic [GRANT_DELAY-1:0]       issued_q;
  logic [GRANT_DELAY-1:0][2:0]  lane_delay_q;
  logic                         count_enable;
  logic                         count_clk;
  logic [31:0]                  granted_q;

  // count slots while the tone loop runs
  always_ff @(posedge sclk) begin
    if (!rst_n || !run) begin
      count_q <= '0;
      slot_q <= 1'b0;
      lane_q <= '0;
    end else begin
      if (count_q == 8'd0) begin
        count_q <= period - 8'd1;
      end else begin
        count_q <= count_q - 8'd1;
      end
      slot_q <= (count_q == 8'd0);
      if (slot_q) begin
        lane_q <= lane_q + 3'd1;
      end
    end
  end

  // open updates with the window, adaptation and lock
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= window & adapt & lock;
    end
  end

  // encode the granted lane
  always_comb begin
    align_lane = '0;
    for (int p = 0; p < LANES; p++) begin
      if (align_grant[p]) begin
        align_lane = 3'(p);
      end
    end
  end

  assign align_issued = |align_grant;

  // delay the grant identity to the error path
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      issued_q <= '0;
    end else begin
      issued_q <= {issued_q[GRANT_DELAY-2:0], align_issued};
    end
  end

  always_ff @(posedge sclk) begin
    lane_delay_q[0] <= align_lane;
    for (int i = 1; i < GRANT_DELAY; i++) begin
      lane_delay_q[i] <= lane_delay_q[i-1];
    end
  end

  // count issued grants
  assign count_enable = align_issued | ~rst_n;

  bgcal_clock_gate u_count_cg (
    .clk_i        (sclk),
    .enable_i     (count_enable),
    .test_enable_i(scan_en),
    .clk_o        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      granted_q <= '0;
    end else begin
      granted_q <= granted_q + 32'd1;
    end
  end

  assign slot = slot_q;
  assign slot_lane = lane_q;
  assign upd_enable = enable_q;
  assign grant_issued = issued_q[GRANT_DELAY-1];
  assign grant_lane = lane_delay_q[GRANT_DELAY-1];
  assign slots_granted = granted_q;

endmodule
