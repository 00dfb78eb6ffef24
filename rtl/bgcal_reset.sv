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
  logic test_cross_rst_n;
  logic sample_both_rst_n;
  logic config_both_rst_n;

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
  bgcal_reset_bypass u_sample_bypass (
    .test_mode_i (scan_mode),
    .test_rst_n_i(srst_n),
    .rst_n_i     (srst_sclk_n),
    .rst_n_o     (sample_rst_n)
  );

  bgcal_reset_bypass u_config_bypass (
    .test_mode_i (scan_mode),
    .test_rst_n_i(crst_n),
    .rst_n_i     (crst_cclk_n),
    .rst_n_o     (config_rst_n)
  );

  // hold both sides of the request crossing while either reset is asserted
  assign test_cross_rst_n = srst_n & crst_n;
  assign sample_both_rst_n = srst_sclk_n & crst_sclk_n;
  assign config_both_rst_n = crst_cclk_n & srst_cclk_n;

  bgcal_reset_bypass u_sample_cross_bypass (
    .test_mode_i (scan_mode),
    .test_rst_n_i(test_cross_rst_n),
    .rst_n_i     (sample_both_rst_n),
    .rst_n_o     (sample_cross_rst_n)
  );

  bgcal_reset_bypass u_config_cross_bypass (
    .test_mode_i (scan_mode),
    .test_rst_n_i(test_cross_rst_n),
    .rst_n_i     (config_both_rst_n),
    .rst_n_o     (config_cross_rst_n)
  );

endmodule
