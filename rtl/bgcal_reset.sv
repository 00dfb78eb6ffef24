// Reset synchronizers

module bgcal_reset (
  input  logic sclk,
  input  logic cclk,
  input  logic srst_n,
  input  logic crst_n,
  input  logic scan_mode,
  output logic sample_rst_n,
  output logic config_rst_n,
  output logic sample_cross_rst_n,
  output logic config_cross_rst_n
);

  logic srst_sclk_n;
  logic srst_cclk_n;
  logic crst_cclk_n;
  logic crst_sclk_n;

  // synchronize each reset in its own domain
  bgcal_sync u_srst_sclk (
    .clk_i(sclk),
    .d_i  (srst_n),
    .q_o  (srst_sclk_n)
  );

  bgcal_sync u_crst_cclk (
    .clk_i(cclk),
    .d_i  (crst_n),
    .q_o  (crst_cclk_n)
  );

  // synchronize each reset into the other domain
  bgcal_sync u_srst_cclk (
    .clk_i(cclk),
    .d_i  (srst_n),
    .q_o  (srst_cclk_n)
  );

  bgcal_sync u_crst_sclk (
    .clk_i(sclk),
    .d_i  (crst_n),
    .q_o  (crst_sclk_n)
  );

  // hand reset to the tester in scan mode
  assign sample_rst_n = scan_mode ? srst_n : srst_sclk_n;
  assign config_rst_n = scan_mode ? crst_n : crst_cclk_n;

  // hold both sides of the request crossing while either reset is asserted
  assign sample_cross_rst_n = scan_mode ? (srst_n & crst_n) : (srst_sclk_n & crst_sclk_n);
  assign config_cross_rst_n = scan_mode ? (srst_n & crst_n) : (crst_cclk_n & srst_cclk_n);

endmodule
