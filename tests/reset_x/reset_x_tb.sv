// Control outputs after reset, top level

`timescale 1ns/1ps

module reset_x_tb;

  import bgcal_pkg::*;

  localparam int SETTLE = 8;
  localparam int FIRST_RUN = 600;
  localparam int RESET_RUN = 400;
  localparam int RESET_NS = 12;

  logic                sclk = 1'b0;
  logic                cclk = 1'b0;
  logic                srst_n = 1'b0;
  logic                crst_n = 1'b0;
  logic                adc_valid = 1'b0;
  logic [LANES*XW-1:0] adc_data = '0;
  logic                dfe_valid;
  logic [LANES*YW-1:0] dfe_data;
  logic                cfg_in_valid = 1'b0;
  logic [31:0]         cfg_in_data = '0;
  logic                cfg_in_ready;
  logic                cfg_out_valid;
  logic [31:0]         cfg_out_data;
  logic                cfg_out_ready = 1'b1;
  logic [CHAINS-1:0]   scan_out;

  bgcal dut (
    .sclk          (sclk),
    .srst_n        (srst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .dfe_valid     (dfe_valid),
    .dfe_data      (dfe_data),
    .cclk          (cclk),
    .crst_n        (crst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Clocks, cclk offset from sclk
  always #0.5 sclk = ~sclk;
  initial begin
    #0.37;
    forever #1.25 cclk = ~cclk;
  end

  // Lane outputs, gathered from the eight instances
  logic [LANES-1:0] lane_reg_ready;
  logic [LANES-1:0] lane_reg_rvalid;
  logic [LANES-1:0] lane_cor_valid;
  logic [LANES-1:0] lane_ready;
  assign lane_reg_ready  = {dut.u_lane7.reg_ready, dut.u_lane6.reg_ready, dut.u_lane5.reg_ready, dut.u_lane4.reg_ready,
                            dut.u_lane3.reg_ready, dut.u_lane2.reg_ready, dut.u_lane1.reg_ready, dut.u_lane0.reg_ready};
  assign lane_reg_rvalid = {dut.u_lane7.reg_rvalid, dut.u_lane6.reg_rvalid, dut.u_lane5.reg_rvalid, dut.u_lane4.reg_rvalid,
                            dut.u_lane3.reg_rvalid, dut.u_lane2.reg_rvalid, dut.u_lane1.reg_rvalid, dut.u_lane0.reg_rvalid};
  assign lane_cor_valid  = {dut.u_lane7.cor_valid, dut.u_lane6.cor_valid, dut.u_lane5.cor_valid, dut.u_lane4.cor_valid,
                            dut.u_lane3.cor_valid, dut.u_lane2.cor_valid, dut.u_lane1.cor_valid, dut.u_lane0.cor_valid};
  assign lane_ready      = {dut.u_lane7.lane_ready, dut.u_lane6.lane_ready, dut.u_lane5.lane_ready, dut.u_lane4.lane_ready,
                            dut.u_lane3.lane_ready, dut.u_lane2.lane_ready, dut.u_lane1.lane_ready, dut.u_lane0.lane_ready};

  // Traffic on both sides, every input known
  always @(negedge sclk) begin
    adc_valid <= ($urandom_range(7) != 0);
    for (int lane = 0; lane < LANES; lane++) adc_data[lane*XW +: XW] <= XW'($urandom);
  end
  always @(negedge cclk) begin
    cfg_in_valid <= ($urandom_range(15) == 0);
    cfg_in_data <= $urandom;
    cfg_out_ready <= ($urandom_range(3) != 0);
  end

  // Checks, armed a few cycles after the first reset of each domain
  bit sample_armed = 1'b0;
  bit config_armed = 1'b0;
  int unsigned sample_checks = 0;
  int unsigned config_checks = 0;
  int unsigned unknown = 0;
  int unsigned failures = 0;
  string phase = "both resets";

  task automatic flag(string name, logic [LANES-1:0] value);
    unknown++;
    if (unknown <= 20) $error("%s is %b in phase '%s' at %0t", name, value, phase, $realtime);
  endtask

  always @(negedge sclk) if (sample_armed) begin
    sample_checks++;
    if ($isunknown(dfe_valid)) flag("dfe_valid", dfe_valid);
    if ($isunknown(lane_reg_ready)) flag("lane reg_ready", lane_reg_ready);
    if ($isunknown(lane_reg_rvalid)) flag("lane reg_rvalid", lane_reg_rvalid);
    if ($isunknown(lane_cor_valid)) flag("lane cor_valid", lane_cor_valid);
    if ($isunknown(lane_ready)) flag("lane lane_ready", lane_ready);
  end

  always @(negedge cclk) if (config_armed) begin
    config_checks++;
    if ($isunknown(cfg_in_ready)) flag("cfg_in_ready", cfg_in_ready);
    if ($isunknown(cfg_out_valid)) flag("cfg_out_valid", cfg_out_valid);
  end

  task automatic report(string name);
    $display("reset_x: %s done at %0t, %0d sclk and %0d cclk checks so far, %0d unknown, lanes ready %b",
             name, $realtime, sample_checks, config_checks, unknown, lane_ready);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset both domains together
    #(RESET_NS);
    srst_n = 1'b1;
    crst_n = 1'b1;
    fork
      begin repeat (SETTLE) @(posedge sclk); sample_armed = 1'b1; end
      begin repeat (SETTLE) @(posedge cclk); config_armed = 1'b1; end
    join
    phase = "after both resets";
    repeat (FIRST_RUN) @(posedge sclk);
    report(phase);

    // Reset the sample domain alone, in mid-traffic
    phase = "srst_n alone";
    @(negedge sclk) srst_n = 1'b0;
    #(RESET_NS) srst_n = 1'b1;
    repeat (RESET_RUN) @(posedge sclk);
    report(phase);

    // Reset the configuration domain alone
    phase = "crst_n alone";
    @(negedge cclk) crst_n = 1'b0;
    #(RESET_NS) crst_n = 1'b1;
    repeat (RESET_RUN) @(posedge sclk);
    report(phase);

    if (lane_ready !== '1) begin
      failures++;
      $error("lanes ready %b at the end, so the clear after reset never finished", lane_ready);
    end
    if (unknown == 0 && failures == 0 && sample_checks > 0 && config_checks > 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL");
    $finish;
  end

endmodule
