// Update scheduler

module bgcal_sched
  import bgcal_pkg::*;
(
  input  logic             sclk,
  input  logic             rst_n,
  input  logic             scan_en,

  // control
  input  logic             window,
  input  logic             adapt,
  input  logic             lock,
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

  logic                         enable_q;
  logic                         align_issued;
  logic [2:0]                   align_lane;
  logic [GRANT_DELAY-1:0]       issued_q;
  logic [GRANT_DELAY-1:0][2:0]  lane_delay_q;
  logic                         count_enable;
  logic                         count_clk;
  logic [31:0]                  granted_q;
  logic [31:0]                  granted_next;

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

  // Count in two halves, so that the upper half's increment runs beside
  // the lower half's and does not wait for its carry.
  assign granted_next[15:0] = granted_q[15:0] + 16'd1;
  assign granted_next[31:16] = (&granted_q[15:0]) ? granted_q[31:16] + 16'd1 : granted_q[31:16];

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
      granted_q <= granted_next;
    end
  end

  assign upd_enable = enable_q;
  assign grant_issued = issued_q[GRANT_DELAY-1];
  assign grant_lane = lane_delay_q[GRANT_DELAY-1];
  assign slots_granted = granted_q;

endmodule
