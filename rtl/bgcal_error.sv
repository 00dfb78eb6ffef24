// Error path

module bgcal_error
  import bgcal_pkg::*;
(
  input  logic                sclk,
  input  logic                rst_n,
  input  logic                scan_en,

  // grant identity from the scheduler
  input  logic                grant_issued,
  input  logic [2:0]          grant_lane,
  input  logic                upd_enable,

  // spine registers of the four columns
  input  logic [LANES-1:0]    cor_valid,
  input  logic [LANES*YW-1:0] cor_data,

  // replica from the tone loop
  input  logic [YW:0]         replica,

  // sign toward the spine
  output logic                upd_sign,
  output logic [LANES-1:0]    upd_sign_valid,

  output logic [31:0]         signs_sent
);

  logic             valid_q;
  logic             input_enable;
  logic             input_clk;
  logic [2:0]       lane_q;
  logic [YW-1:0]    word_q;
  logic [YW:0]      replica_q;
  logic [YW+1:0]    difference;
  logic             sign_q;
  logic [LANES-1:0] sign_valid_q;
  logic             count_enable;
  logic             count_clk;
  logic [31:0]      sent_q;
  logic [31:0]      sent_next;

  // take the granted word and its replica
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= grant_issued & cor_valid[grant_lane];
    end
  end

  assign input_enable = grant_issued | ~rst_n;

  bgcal_clock_gate u_input_cg (
    .clk_i        (sclk),
    .enable_i     (input_enable),
    .test_enable_i(scan_en),
    .clk_o        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      lane_q <= '0;
      word_q <= '0;
      replica_q <= '0;
    end else begin
      lane_q <= grant_lane;
      word_q <= cor_data[grant_lane*YW +: YW];
      replica_q <= replica;
    end
  end

  // subtract the replica and keep the sign
  assign difference = {{2{word_q[YW-1]}}, word_q} - {replica_q[YW], replica_q};

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      sign_q <= 1'b0;
      sign_valid_q <= '0;
    end else begin
      sign_q <= difference[YW+1];
      for (int p = 0; p < LANES; p++) begin
        sign_valid_q[p] <= valid_q & upd_enable & (lane_q == 3'(p));
      end
    end
  end

  // count signs sent with their valid
  assign count_enable = (|sign_valid_q) | ~rst_n;

  // Count in two halves, so that the upper half's increment runs beside
  // the lower half's and does not wait for its carry.
  assign sent_next[15:0] = sent_q[15:0] + 16'd1;
  assign sent_next[31:16] = (&sent_q[15:0]) ? sent_q[31:16] + 16'd1 : sent_q[31:16];

  bgcal_clock_gate u_count_cg (
    .clk_i        (sclk),
    .enable_i     (count_enable),
    .test_enable_i(scan_en),
    .clk_o        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      sent_q <= '0;
    end else begin
      sent_q <= sent_next;
    end
  end

  assign upd_sign = sign_q;
  assign upd_sign_valid = sign_valid_q;
  assign signs_sent = sent_q;

endmodule
