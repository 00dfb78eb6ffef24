// Request crossing between cclk and sclk

module bgcal_cfg_cross
  import bgcal_pkg::*;
(
  // configuration side
  input  logic              cclk,
  input  logic              config_rst_n,
  input  logic              req_start,
  input  logic              req_cancel,
  input  logic              req_write,
  input  logic [3:0]        req_target,
  input  logic [REG_AW-1:0] req_addr,
  input  logic [31:0]       req_wdata,
  output logic              cross_ready,
  output logic              cross_idle,
  output logic              cross_done,
  output logic [31:0]       cross_rdata,

  // sample side
  input  logic              sclk,
  input  logic              sample_rst_n,
  input  logic              scan_en,
  input  logic              lanes_ready,
  input  logic              bus_idle,
  input  logic              bus_done,
  input  logic [31:0]       bus_rdata,
  output logic              bus_start,
  output logic              bus_write,
  output logic [3:0]        bus_target,
  output logic [REG_AW-1:0] bus_addr,
  output logic [31:0]       bus_wdata
);

  logic              req_q;
  logic              ack_config;
  logic              ready_config;
  logic              req_sample;
  logic              armed_q;
  logic              ready_q;
  logic              busy_q;
  logic              ack_q;
  logic              start_q;
  logic              capture;
  logic              word_clk;
  logic              write_q;
  logic [3:0]        target_q;
  logic [REG_AW-1:0] addr_q;
  logic [31:0]       wdata_q;

  // raise the request and drop it at the acknowledge
  // The ready only falls through a sample-side reset, so a request dropped
  // on an abort never leaves a late acknowledge behind.
  always_ff @(posedge cclk) begin
    if (!config_rst_n) begin
      req_q <= 1'b0;
    end else if (req_start) begin
      req_q <= 1'b1;
    end else if (cross_done || req_cancel) begin
      req_q <= 1'b0;
    end
  end

  bgcal_sync u_ack_sync (
    .clk_i(cclk),
    .d_i  (ack_q),
    .q_o  (ack_config)
  );

  bgcal_sync u_ready_sync (
    .clk_i(cclk),
    .d_i  (ready_q),
    .q_o  (ready_config)
  );

  assign cross_ready = ready_config & config_rst_n;
  assign cross_idle = ~req_q & ~ack_config;
  assign cross_done = req_q & ack_config;
  assign cross_rdata = bus_rdata;

  // report ready once every lane has cleared its tables
  always_ff @(posedge sclk) begin
    if (!sample_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= lanes_ready;
    end
  end

  // take the request once the register bus is free
  bgcal_sync u_req_sync (
    .clk_i(sclk),
    .d_i  (req_q),
    .q_o  (req_sample)
  );

  // Take a request only once the request level has been seen low since
  // this side's reset. A short crst_n pulse can release this side while the
  // configuration side still holds the request that the reset cut, and that
  // request must not be taken again.
  assign capture = req_sample & armed_q & ~busy_q & ~ack_q & bus_idle;

  always_ff @(posedge sclk) begin
    if (!sample_rst_n) begin
      armed_q <= 1'b0;
      busy_q <= 1'b0;
      ack_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      if (!req_sample) begin
        armed_q <= 1'b1;
      end
      start_q <= capture;
      if (capture) begin
        busy_q <= 1'b1;
      end else if (busy_q && bus_done) begin
        busy_q <= 1'b0;
        ack_q <= 1'b1;
      end else if (ack_q && !req_sample) begin
        ack_q <= 1'b0;
      end
    end
  end

  bgcal_clock_gate u_word_cg (
    .clk_i        (sclk),
    .enable_i     (capture),
    .test_enable_i(scan_en),
    .clk_o        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_q <= req_write;
    target_q <= req_target;
    addr_q <= req_addr;
    wdata_q <= req_wdata;
  end

  assign bus_start = start_q;
  assign bus_write = write_q;
  assign bus_target = target_q;
  assign bus_addr = addr_q;
  assign bus_wdata = wdata_q;

endmodule
