// Register request stage beside a unit

module bgcal_reg_port #(
  parameter int AW = 6
) (
  input  logic          sclk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          write_i,
  input  logic          read_i,
  input  logic [AW-1:0] addr_i,
  input  logic [31:0]   wdata_i,
  output logic          write_o,
  output logic          read_o,
  output logic [AW-1:0] addr_o,
  output logic [31:0]   wdata_o
);

  logic          write_q;
  logic          read_q;
  logic          load;
  logic          load_clk;
  logic [AW-1:0] addr_q;
  logic [31:0]   wdata_q;

  // strobe the unit for one cycle
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      write_q <= write_i;
      read_q <= read_i;
    end
  end

  // hold the address and data of the last request
  assign load = write_i | read_i;

  bgcal_clock_gate u_load_cg (
    .clk_i        (sclk),
    .enable_i     (load),
    .test_enable_i(scan_en),
    .clk_o        (load_clk)
  );

  always_ff @(posedge load_clk) begin
    addr_q <= addr_i;
    wdata_q <= wdata_i;
  end

  assign write_o = write_q;
  assign read_o = read_q;
  assign addr_o = addr_q;
  assign wdata_o = wdata_q;

endmodule
