// Ingress alignment

module bgcal_ingress
  import bgcal_pkg::*;
(
  input  logic                sclk,
  input  logic                rst_n,

  // west sample port
  input  logic                adc_valid,
  input  logic [LANES*XW-1:0] adc_data,

  // scheduler
  input  logic                slot,
  input  logic [2:0]          slot_lane,
  input  logic                upd_enable,

  // tone loop feed, one cycle ahead of the alignment register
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

  // west input register
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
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
    if (!rst_n) begin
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

  // substitute own sample where the neighbouring vector is invalid
  assign prev_sub = last_valid_q ? last_data_q : hold_data_q[0 +: XW];
  assign next_sub = in_valid_q ? in_data_q[0 +: XW] : hold_data_q[(LANES-1)*XW +: XW];

  // grant only with the vector and both neighbours of the phase valid
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      grant_d[p] = slot & upd_enable & hold_valid_q & (slot_lane == 3'(p));
    end
    grant_d[0] = grant_d[0] & last_valid_q;
    grant_d[LANES-1] = grant_d[LANES-1] & in_valid_q;
  end

  // alignment register
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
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

  assign tone_x0 = hold_data_q[0 +: XW];
  assign tone_x0_valid = hold_valid_q;

  assign align_valid = valid_q;
  assign align_data = data_q;
  assign align_prev = prev_q;
  assign align_next = next_q;
  assign align_grant = grant_q;
  assign align_upd_enable = upd_enable_q;

endmodule
