// Ingress alignment

module bgcal_ingress
  import bgcal_pkg::*;
(
  input  logic                sclk,
  input  logic                rst_n,
  output logic                strip_rst_n,

  // west sample port
  input  logic                adc_valid,
  input  logic [LANES*XW-1:0] adc_data,

  // slot control
  input  logic                run,
  input  logic [7:0]          period,
  input  logic                upd_enable,

  // slot strobe and tone loop feed, one cycle ahead of the alignment register
  output logic                slot,
  output logic [2:0]          slot_lane,
  output logic [XW-1:0]       tone_x0,
  output logic                tone_x0_valid,

  // alignment register
  output logic                align_valid,
  output logic [LANES*XW-1:0] align_data,
  output logic [XW-1:0]       align_prev,
  output logic [XW-1:0]       align_next,
  output logic [LANES-1:0]    align_grant,
  output logic                align_upd_enable
);

  logic                strip_rst_q;
  logic [7:0]          count_q;
  logic                slot_q;
  logic [2:0]          lane_q;
  logic                in_valid_q;
  logic [LANES*XW-1:0] in_data_q;
  logic                hold_valid_q;
  logic [LANES*XW-1:0] hold_data_q;
  logic                last_valid_q;
  logic [XW-1:0]       last_data_q;
  logic [XW-1:0]       prev_sub;
  logic [XW-1:0]       next_sub;
  logic [LANES-1:0]    grant_d;
  logic                valid_q;
  logic [LANES*XW-1:0] data_q;
  logic [XW-1:0]       prev_q;
  logic [XW-1:0]       next_q;
  logic [LANES-1:0]    grant_q;
  logic                upd_enable_q;

  // Register the reset for the west strip, the tone loop included, so that
  // the synchronizer drives one register here and not the whole strip.
  always_ff @(posedge sclk) begin
    strip_rst_q <= rst_n;
  end

  assign strip_rst_n = strip_rst_q;

  // west input register
  always_ff @(posedge sclk) begin
    if (!strip_rst_q) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= adc_valid;
    end
  end

  always_ff @(posedge sclk) begin
    in_data_q <= adc_data;
  end

  // hold register and phase 7 of the vector before
  always_ff @(posedge sclk) begin
    if (!strip_rst_q) begin
      hold_valid_q <= 1'b0;
      last_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= in_valid_q;
      last_valid_q <= hold_valid_q;
    end
  end

  always_ff @(posedge sclk) begin
    hold_data_q <= in_data_q;
    last_data_q <= hold_data_q[(LANES-1)*XW +: XW];
  end

  // Count slots while the tone loop runs. The counter sits with the
  // alignment register and the tone loop, which are its only users.
  always_ff @(posedge sclk) begin
    if (!strip_rst_q || !run) begin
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

  // substitute own sample where the neighbouring vector is invalid
  assign prev_sub = last_valid_q ? last_data_q : hold_data_q[0 +: XW];
  assign next_sub = in_valid_q ? in_data_q[0 +: XW] : hold_data_q[(LANES-1)*XW +: XW];

  // grant only with the vector and both neighbours of the phase valid
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      grant_d[p] = slot_q & upd_enable & hold_valid_q & (lane_q == 3'(p));
    end
    grant_d[0] = grant_d[0] & last_valid_q;
    grant_d[LANES-1] = grant_d[LANES-1] & in_valid_q;
  end

  // alignment register
  always_ff @(posedge sclk) begin
    if (!strip_rst_q) begin
      valid_q <= 1'b0;
      grant_q <= '0;
      upd_enable_q <= 1'b0;
    end else begin
      valid_q <= hold_valid_q;
      grant_q <= grant_d;
      upd_enable_q <= upd_enable;
    end
  end

  always_ff @(posedge sclk) begin
    data_q <= hold_data_q;
    prev_q <= prev_sub;
    next_q <= next_sub;
  end

  assign slot = slot_q;
  assign slot_lane = lane_q;
  assign tone_x0 = hold_data_q[0 +: XW];
  assign tone_x0_valid = hold_valid_q;

  assign align_valid = valid_q;
  assign align_data = data_q;
  assign align_prev = prev_q;
  assign align_next = next_q;
  assign align_grant = grant_q;
  assign align_upd_enable = upd_enable_q;

endmodule
