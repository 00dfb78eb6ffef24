// Spine registers beside one lane column

module bgcal_spine
  import bgcal_pkg::*;
(
  input  logic                   sclk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // samples and grants from the alignment register
  input  logic                   smp_valid_i,
  input  logic [XW-1:0]          smp_prev_i,
  input  logic [XW-1:0]          smp_even_i,
  input  logic [XW-1:0]          smp_odd_i,
  input  logic [XW-1:0]          smp_next_i,
  input  logic [1:0]             upd_grant_i,
  input  logic                   upd_enable_i,

  // sign, steps and register bus from the east strip
  input  logic                   upd_sign_i,
  input  logic [1:0]             upd_sign_valid_i,
  input  logic [3:0]             skew_step_i,
  input  logic [1:0]             reg_valid_i,
  input  logic                   reg_update_i,
  input  logic                   reg_write_i,
  input  logic [REG_AW-1:0]      reg_addr_i,
  input  logic [31:0]            reg_wdata_i,

  // lane inputs, even lane at index 0
  output logic                   lane_rst_n_o,
  output logic                   smp_valid_o,
  output logic [1:0][XW-1:0]     smp_prev_o,
  output logic [1:0][XW-1:0]     smp_cur_o,
  output logic [1:0][XW-1:0]     smp_next_o,
  output logic [1:0]             upd_grant_o,
  output logic                   upd_enable_o,
  output logic                   upd_sign_o,
  output logic [1:0]             upd_sign_valid_o,
  output logic [1:0][1:0]        skew_step_o,
  output logic [1:0]             reg_valid_o,
  output logic                   reg_write_o,
  output logic [REG_AW-1:0]      reg_addr_o,
  output logic [31:0]            reg_wdata_o,

  // lane outputs
  input  logic [1:0]             cor_valid_i,
  input  logic [1:0][YW-1:0]     cor_data_i,
  input  logic [1:0]             reg_ready_i,
  input  logic [1:0]             reg_rvalid_i,
  input  logic [1:0][31:0]       reg_rdata_i,
  input  logic [1:0]             lane_ready_i,

  // corrected words and register returns to the east strip
  output logic [1:0]             cor_valid_o,
  output logic [1:0][YW-1:0]     cor_data_o,
  output logic [1:0]             reg_ready_o,
  output logic [1:0]             reg_rvalid_o,
  output logic [31:0]            reg_rdata_o,
  output logic [1:0]             lane_ready_o
);

  logic                   lane_rst_q;
  logic                   spine_rst_q;
  logic                   smp_valid_q;
  logic [XW-1:0]          prev_q;
  logic [XW-1:0]          even_q;
  logic [XW-1:0]          odd_q;
  logic [XW-1:0]          next_q;
  logic [1:0]             grant_q;
  logic                   upd_enable_q;
  logic                   sign_q;
  logic [1:0]             sign_valid_q;
  logic [3:0]             skew_step_q;
  logic [1:0]             reg_valid_q;
  logic                   bus_enable;
  logic                   bus_clk;
  logic                   bus_write_q;
  logic [REG_AW-1:0]      bus_addr_q;
  logic [31:0]            bus_wdata_q;
  logic [1:0]             cor_valid_q;
  logic [1:0][YW-1:0]     cor_data_q;
  logic [1:0]             reg_ready_q;
  logic [1:0]             reg_rvalid_q;
  logic [1:0]             lane_ready_q;
  logic                   rdata_enable;
  logic                   rdata_clk;
  logic [31:0]            rdata_q;

  // Register the reset beside the column, once for the two lanes alone and
  // once for the spine, so that no reset net crosses the die into a column.
  always_ff @(posedge sclk) begin
    lane_rst_q <= rst_n;
    spine_rst_q <= rst_n;
  end

  // samples and grants toward the lanes
  always_ff @(posedge sclk) begin
    if (!spine_rst_q) begin
      smp_valid_q <= 1'b0;
      grant_q <= '0;
      upd_enable_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid_i;
      grant_q <= upd_grant_i;
      upd_enable_q <= upd_enable_i;
    end
  end

  always_ff @(posedge sclk) begin
    prev_q <= smp_prev_i;
    even_q <= smp_even_i;
    odd_q <= smp_odd_i;
    next_q <= smp_next_i;
  end

  // sign and skew steps toward the lanes
  always_ff @(posedge sclk) begin
    if (!spine_rst_q) begin
      sign_q <= 1'b0;
      sign_valid_q <= '0;
      skew_step_q <= '0;
      reg_valid_q <= '0;
    end else begin
      sign_q <= upd_sign_i;
      sign_valid_q <= upd_sign_valid_i;
      skew_step_q <= skew_step_i;
      reg_valid_q <= reg_valid_i;
    end
  end

  // register bus, loaded only when the east strip changes it
  assign bus_enable = reg_update_i | ~spine_rst_q;

  bgcal_clock_gate u_bus_cg (
    .clk_i        (sclk),
    .enable_i     (bus_enable),
    .test_enable_i(scan_en),
    .clk_o        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!spine_rst_q) begin
      bus_write_q <= 1'b0;
      bus_addr_q <= '0;
      bus_wdata_q <= '0;
    end else begin
      bus_write_q <= reg_write_i;
      bus_addr_q <= reg_addr_i;
      bus_wdata_q <= reg_wdata_i;
    end
  end

  // corrected words and lane status toward the east strip
  always_ff @(posedge sclk) begin
    if (!spine_rst_q) begin
      cor_valid_q <= '0;
      reg_ready_q <= '0;
      reg_rvalid_q <= '0;
      lane_ready_q <= '0;
    end else begin
      cor_valid_q <= cor_valid_i;
      reg_ready_q <= reg_ready_i;
      reg_rvalid_q <= reg_rvalid_i;
      lane_ready_q <= lane_ready_i;
    end
  end

  always_ff @(posedge sclk) begin
    cor_data_q[0] <= cor_data_i[0];
    cor_data_q[1] <= cor_data_i[1];
  end

  // OR the read data of both lanes
  // The lanes drive zero outside their completion pulse, so the register
  // only has to load in a pulse cycle and in the cycle after it.
  assign rdata_enable = (|reg_rvalid_i) | (|reg_rvalid_q) | ~spine_rst_q;

  bgcal_clock_gate u_rdata_cg (
    .clk_i        (sclk),
    .enable_i     (rdata_enable),
    .test_enable_i(scan_en),
    .clk_o        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!spine_rst_q) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= reg_rdata_i[0] | reg_rdata_i[1];
    end
  end

  // fan out to the two lanes
  assign lane_rst_n_o = lane_rst_q;
  assign smp_valid_o = smp_valid_q;
  assign smp_prev_o[0] = prev_q;
  assign smp_cur_o[0] = even_q;
  assign smp_next_o[0] = odd_q;
  assign smp_prev_o[1] = even_q;
  assign smp_cur_o[1] = odd_q;
  assign smp_next_o[1] = next_q;
  assign upd_grant_o = grant_q;
  assign upd_enable_o = upd_enable_q;
  assign upd_sign_o = sign_q;
  assign upd_sign_valid_o = sign_valid_q;
  assign skew_step_o[0] = skew_step_q[1:0];
  assign skew_step_o[1] = skew_step_q[3:2];
  assign reg_valid_o = reg_valid_q;
  assign reg_write_o = bus_write_q;
  assign reg_addr_o = bus_addr_q;
  assign reg_wdata_o = bus_wdata_q;

  assign cor_valid_o = cor_valid_q;
  assign cor_data_o[0] = cor_data_q[0];
  assign cor_data_o[1] = cor_data_q[1];
  assign reg_ready_o = reg_ready_q;
  assign reg_rvalid_o = reg_rvalid_q;
  assign reg_rdata_o = rdata_q;
  assign lane_ready_o = lane_ready_q;

endmodule
