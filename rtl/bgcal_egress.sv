// Egress register

module bgcal_egress
  import bgcal_pkg::*;
(
  input  logic                sclk,
  input  logic                rst_n,
  output logic                strip_rst_n,

  // spine registers of the four columns
  input  logic [LANES-1:0]    cor_valid,
  input  logic [LANES*YW-1:0] cor_data,
  input  logic [LANES-1:0]    lane_ready,

  // qualified vector for the estimator
  output logic                vector_valid,
  output logic                lanes_ready,

  // east sample port
  output logic                dfe_valid,
  output logic [LANES*YW-1:0] dfe_data
);

  logic                strip_rst_q;
  logic                ready_q;
  logic                valid_q;
  logic [LANES*YW-1:0] data_q;

  // Register the reset for the east strip, every unit there included, so
  // that the synchronizer drives one register here and not the whole strip.
  always_ff @(posedge sclk) begin
    strip_rst_q <= rst_n;
  end

  assign strip_rst_n = strip_rst_q;

  // collect lane readiness
  always_ff @(posedge sclk) begin
    if (!strip_rst_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= &lane_ready;
    end
  end

  // hold the output at zero until every lane is ready
  assign vector_valid = (&cor_valid) & ready_q;

  always_ff @(posedge sclk) begin
    if (!strip_rst_q) begin
      valid_q <= 1'b0;
      data_q <= '0;
    end else begin
      valid_q <= vector_valid;
      data_q <= vector_valid ? cor_data : '0;
    end
  end

  assign lanes_ready = ready_q;
  assign dfe_valid = valid_q;
  assign dfe_data = data_q;

endmodule
