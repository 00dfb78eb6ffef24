// Control outputs after reset, lane

`timescale 1ns/1ps

module reset_x_lane_tb;

  import bgcal_pkg::*;

  localparam int SETTLE = 4;
  localparam int FIRST_RUN = 600;
  localparam int RESET_RUN = 400;
  localparam int RESET_CYCLES = 12;

  logic                   sclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   smp_valid = 1'b0;
  logic [XW-1:0]          smp_prev = '0;
  logic [XW-1:0]          smp_cur = '0;
  logic [XW-1:0]          smp_next = '0;
  logic                   cor_valid;
  logic [YW-1:0]          cor_data;
  logic                   upd_grant = 1'b0;
  logic                   upd_sign_valid = 1'b0;
  logic                   upd_sign = 1'b0;
  logic                   upd_enable = 1'b0;
  logic [1:0]             skew_step = '0;
  logic                   reg_valid = 1'b0;
  logic                   reg_write = 1'b0;
  logic [REG_AW-1:0]      reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ready;
  logic                   reg_rvalid;
  logic [31:0]            reg_rdata;
  logic                   lane_ready;
  logic [LANE_CHAINS-1:0] scan_out;

  bgcal_lane dut (
    .sclk           (sclk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_prev       (smp_prev),
    .smp_cur        (smp_cur),
    .smp_next       (smp_next),
    .cor_valid      (cor_valid),
    .cor_data       (cor_data),
    .upd_grant      (upd_grant),
    .upd_sign_valid (upd_sign_valid),
    .upd_sign       (upd_sign),
    .upd_enable     (upd_enable),
    .skew_step      (skew_step),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ready      (reg_ready),
    .reg_rvalid     (reg_rvalid),
    .reg_rdata      (reg_rdata),
    .lane_ready     (lane_ready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always #0.5 sclk = ~sclk;

  // Traffic on every input, every bit known
  always @(negedge sclk) begin
    smp_valid <= ($urandom_range(7) != 0);
    smp_prev <= XW'($urandom);
    smp_cur <= XW'($urandom);
    smp_next <= XW'($urandom);
    upd_grant <= ($urandom_range(31) == 0);
    upd_sign_valid <= ($urandom_range(31) == 0);
    upd_sign <= 1'($urandom);
    upd_enable <= 1'($urandom);
    skew_step <= 2'($urandom);
    reg_valid <= ($urandom_range(15) == 0);
    reg_write <= 1'($urandom);
    reg_addr <= REG_AW'($urandom);
    reg_wdata <= $urandom;
  end

  // Checks, armed a few cycles after the first reset
  bit armed = 1'b0;
  int unsigned checks = 0;
  int unsigned unknown = 0;
  int unsigned failures = 0;
  string phase = "reset";

  always @(negedge sclk) if (armed) begin
    checks++;
    if ($isunknown({reg_ready, reg_rvalid, cor_valid, lane_ready})) begin
      unknown++;
      if (unknown <= 20)
        $error("reg_ready %b reg_rvalid %b cor_valid %b lane_ready %b in phase '%s' at %0t",
               reg_ready, reg_rvalid, cor_valid, lane_ready, phase, $realtime);
    end
  end

  task automatic report(string name);
    $display("reset_x: %s done at %0t, %0d checks so far, %0d unknown, lane ready %b",
             name, $realtime, checks, unknown, lane_ready);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset, then run
    repeat (RESET_CYCLES) @(posedge sclk);
    @(negedge sclk) rst_n = 1'b1;
    repeat (SETTLE) @(posedge sclk);
    armed = 1'b1;
    phase = "after reset";
    repeat (FIRST_RUN) @(posedge sclk);
    report(phase);

    // Reset again in mid-traffic
    phase = "second reset";
    @(negedge sclk) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge sclk);
    @(negedge sclk) rst_n = 1'b1;
    repeat (RESET_RUN) @(posedge sclk);
    report(phase);

    if (lane_ready !== 1'b1) begin
      failures++;
      $error("lane_ready is %b at the end, so the clear after reset never finished", lane_ready);
    end
    if (unknown == 0 && failures == 0 && checks > 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL");
    $finish;
  end

endmodule
