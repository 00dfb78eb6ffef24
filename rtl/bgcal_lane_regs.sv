// Lane register block

module bgcal_lane_regs
  import bgcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [10:0] request_address,
  input  logic [31:0] request_data,
  input  logic [1:0]  skew_step,
  input  logic        table_done,
  input  logic [31:0] table_data,
  input  logic        clear_done,
  input  logic        update_busy,
  input  logic        grant_accept,
  input  logic        grant_drop,
  input  logic        update_write,
  input  logic [31:0] offset_next,
  input  logic [31:0] gain_next,
  input  logic [31:0] c2_next,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] c3_next,
  input  logic [31:0] c4_next,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        table_start,
  output logic [31:0] offset_acc,
  output logic [31:0] gain_acc,
  output logic [31:0] c2_acc,
  output logic [31:0] c3_acc,
  output logic [31:0] c4_acc,
  output logic [15:0] tau,
  output logic [4:0]  mu_offset_ahead,
  output logic [4:0]  mu_gain_ahead,
  output logic [4:0]  mu_c2_ahead,
  output logic [4:0]  mu_c3_ahead,
  output logic [4:0]  mu_c4_ahead,
  output logic [4:0]  mu_h0_ahead,
  output logic [4:0]  mu_h1_ahead,
  output logic [4:0]  mu_h2_ahead,
  output logic [4:0]  mu_h3_ahead,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata
);

  logic        register_hit;
  logic        register_write;
  logic        write_offset;
  logic        write_gain;
  logic        write_c2;
  logic        write_tau;
  logic        write_step_a;
  logic        write_step_b;
  logic        write_step_c;
  logic [31:0] read_data;

  logic        offset_clk;
  logic        gain_clk;
  logic        c2_clk;
  logic        tau_clk;
  logic        step_a_clk;
  logic        step_b_clk;
  logic        step_c_clk;
  logic        taken_clk;
  logic        dropped_clk;
  logic        done_clk;

  logic        tau_up;
  logic        tau_down;
  logic [4:0]  mu_offset;
  logic [4:0]  mu_gain;
  logic [4:0]  mu_c2;
  logic [4:0]  mu_c3;
  logic [4:0]  mu_c4;
  logic [4:0]  mu_h0;
  logic [4:0]  mu_h1;
  logic [4:0]  mu_h2;
  logic [4:0]  mu_h3;
  logic [2:0]  tau_shift;
  logic [16:0] tau_stepped;
  logic [15:0] tau_step_next;

  logic [31:0] grants_taken;
  logic [31:0] grants_dropped;
  logic [31:0] updates_done;

  // decode the request
  assign register_hit = request_valid & (request_address[10:4] == LANE_OFFSET_ACC[10:4]) &
                        (request_address[3:0] <= LANE_LAST_REG[3:0]);
  assign register_write = register_hit & request_write;
  assign table_start = request_valid & ~request_address[10];

  assign write_offset = register_write & (request_address[3:0] == LANE_OFFSET_ACC[3:0]);
  assign write_gain = register_write & (request_address[3:0] == LANE_GAIN_ACC[3:0]);
  assign write_c2 = register_write & (request_address[3:0] == LANE_C2_ACC[3:0]);
  assign write_tau = register_write & (request_address[3:0] == LANE_TAU[3:0]);
  assign write_step_a = register_write & (request_address[3:0] == LANE_STEP_A[3:0]);
  assign write_step_b = register_write & (request_address[3:0] == LANE_STEP_B[3:0]);
  assign write_step_c = register_write & (request_address[3:0] == LANE_STEP_C[3:0]);

  // Offset, gain and c2 accumulators. A configuration write wins over an update on the same edge.
  bgcal_clock_gate u_offset_gate (
    .clk_i         (clk),
    .enable_i      (~rst_n | write_offset | update_write),
    .test_enable_i (scan_en),
    .clk_o         (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      offset_acc <= '0;
    end else if (write_offset) begin
      offset_acc <= request_data;
    end else begin
      offset_acc <= offset_next;
    end
  end

  bgcal_clock_gate u_gain_gate (
    .clk_i         (clk),
    .enable_i      (~rst_n | write_gain | update_write),
    .test_enable_i (scan_en),
    .clk_o         (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!rst_n) begin
      gain_acc <= 32'h4000_0000;
    end else if (write_gain) begin
      gain_acc <= request_data;
    end else begin
      gain_acc <= gain_next;
    end
  end

  bgcal_clock_gate u_c2_gate (
    .clk_i         (clk),
    .enable_i      (~rst_n | write_c2 | update_write),
    .test_enable_i (scan_en),
    .clk_o         (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    if (!rst_n) begin
      c2_acc <= '0;
    end else if (write_c2) begin
      c2_acc <= request_data;
    end else begin
      c2_acc <= c2_next;
    end
  end

  // c3 accumulator
  if (CORR_ORDER >= 3) begin : g_c3
    logic c3_clk;
    logic write_c3;

    assign write_c3 = register_write & (request_address[3:0] == LANE_C3_ACC[3:0]);

    bgcal_clock_gate u_c3_gate (
      .clk_i         (clk),
      .enable_i      (~rst_n | write_c3 | update_write),
      .test_enable_i (scan_en),
      .clk_o         (c3_clk)
    );

    always_ff @(posedge c3_clk) begin
      if (!rst_n) begin
        c3_acc <= '0;
      end else if (write_c3) begin
        c3_acc <= request_data;
      end else begin
        c3_acc <= c3_next;
      end
    end
  end else begin : g_no_c3
    assign c3_acc = '0;
  end

  // c4 accumulator
  if (CORR_ORDER == 4) begin : g_c4
    logic c4_clk;
    logic write_c4;

    assign write_c4 = register_write & (request_address[3:0] == LANE_C4_ACC[3:0]);

    bgcal_clock_gate u_c4_gate (
      .clk_i         (clk),
      .enable_i      (~rst_n | write_c4 | update_write),
      .test_enable_i (scan_en),
      .clk_o         (c4_clk)
    );

    always_ff @(posedge c4_clk) begin
      if (!rst_n) begin
        c4_acc <= '0;
      end else if (write_c4) begin
        c4_acc <= request_data;
      end else begin
        c4_acc <= c4_next;
      end
    end
  end else begin : g_no_c4
    assign c4_acc = '0;
  end

  // Step tau by 2^tau_shift with saturation. A configuration write wins over a step.
  assign tau_up = skew_step == 2'b01;
  assign tau_down = skew_step == 2'b11;
  assign tau_stepped = tau_up ? {tau[15], tau} + (17'd1 << tau_shift) :
                                {tau[15], tau} - (17'd1 << tau_shift);

  always_comb begin
    if (tau_stepped[16] != tau_stepped[15]) begin
      tau_step_next = tau_stepped[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      tau_step_next = tau_stepped[15:0];
    end
  end

  bgcal_clock_gate u_tau_gate (
    .clk_i         (clk),
    .enable_i      (~rst_n | write_tau | tau_up | tau_down),
    .test_enable_i (scan_en),
    .clk_o         (tau_clk)
  );

  always_ff @(posedge tau_clk) begin
    if (!rst_n) begin
      tau <= '0;
    end else if (write_tau) begin
      tau <= request_data[15:0];
    end else begin
      tau <= tau_step_next;
    end
  end

  // step exponents
  bgcal_clock_gate u_step_a_gate (
    .clk_i         (clk),
    .enable_i      (~rst_n | write_step_a),
    .test_enable_i (scan_en),
    .clk_o         (step_a_clk)
  );

  always_ff @(posedge step_a_clk) begin
    if (!rst_n) begin
      mu_offset <= 5'd31;
      mu_gain <= 5'd31;
      mu_c2 <= 5'd31;
      mu_c3 <= 5'd31;
    end else begin
      mu_offset <= request_data[4:0];
      mu_gain <= request_data[12:8];
      mu_c2 <= request_data[20:16];
      mu_c3 <= request_data[28:24];
    end
  end

  bgcal_clock_gate u_step_b_gate (
    .clk_i         (clk),
    .enable_i      (~rst_n | write_step_b),
    .test_enable_i (scan_en),
    .clk_o         (step_b_clk)
  );

  always_ff @(posedge step_b_clk) begin
    if (!rst_n) begin
      mu_c4 <= 5'd31;
      mu_h0 <= 5'd31;
      mu_h1 <= 5'd31;
      mu_h2 <= 5'd31;
    end else begin
      mu_c4 <= request_data[4:0];
      mu_h0 <= request_data[12:8];
      mu_h1 <= request_data[20:16];
      mu_h2 <= request_data[28:24];
    end
  end

  bgcal_clock_gate u_step_c_gate (
    .clk_i         (clk),
    .enable_i      (~rst_n | write_step_c),
    .test_enable_i (scan_en),
    .clk_o         (step_c_clk)
  );

  always_ff @(posedge step_c_clk) begin
    if (!rst_n) begin
      mu_h3 <= 5'd31;
      tau_shift <= '0;
    end else begin
      mu_h3 <= request_data[4:0];
      tau_shift <= request_data[10:8];
    end
  end

  // step exponents as they will stand after the coming edge
  assign mu_offset_ahead = write_step_a ? request_data[4:0] : mu_offset;
  assign mu_gain_ahead = write_step_a ? request_data[12:8] : mu_gain;
  assign mu_c2_ahead = write_step_a ? request_data[20:16] : mu_c2;
  assign mu_c3_ahead = write_step_a ? request_data[28:24] : mu_c3;
  assign mu_c4_ahead = write_step_b ? request_data[4:0] : mu_c4;
  assign mu_h0_ahead = write_step_b ? request_data[12:8] : mu_h0;
  assign mu_h1_ahead = write_step_b ? request_data[20:16] : mu_h1;
  assign mu_h2_ahead = write_step_b ? request_data[28:24] : mu_h2;
  assign mu_h3_ahead = write_step_c ? request_data[4:0] : mu_h3;

  // event counters
  bgcal_clock_gate u_taken_gate (
    .clk_i         (clk),
    .enable_i      (~rst_n | grant_accept),
    .test_enable_i (scan_en),
    .clk_o         (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    if (!rst_n) begin
      grants_taken <= '0;
    end else begin
      grants_taken <= grants_taken + 32'd1;
    end
  end

  bgcal_clock_gate u_dropped_gate (
    .clk_i         (clk),
    .enable_i      (~rst_n | grant_drop),
    .test_enable_i (scan_en),
    .clk_o         (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      grants_dropped <= '0;
    end else begin
      grants_dropped <= grants_dropped + 32'd1;
    end
  end

  bgcal_clock_gate u_done_gate (
    .clk_i         (clk),
    .enable_i      (~rst_n | update_write),
    .test_enable_i (scan_en),
    .clk_o         (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (!rst_n) begin
      updates_done <= '0;
    end else begin
      updates_done <= updates_done + 32'd1;
    end
  end

  // read multiplexer
  always_comb begin
    read_data = '0;
    case (request_address[3:0])
      LANE_OFFSET_ACC[3:0]:     read_data = offset_acc;
      LANE_GAIN_ACC[3:0]:       read_data = gain_acc;
      LANE_C2_ACC[3:0]:         read_data = c2_acc;
      LANE_C3_ACC[3:0]:         read_data = c3_acc;
      LANE_C4_ACC[3:0]:         read_data = c4_acc;
      LANE_TAU[3:0]:            read_data = {16'h0000, tau};
      LANE_STEP_A[3:0]:         read_data = {3'b000, mu_c3, 3'b000, mu_c2, 3'b000, mu_gain, 3'b000, mu_offset};
      LANE_STEP_B[3:0]:         read_data = {3'b000, mu_h2, 3'b000, mu_h1, 3'b000, mu_h0, 3'b000, mu_c4};
      LANE_STEP_C[3:0]:         read_data = {21'h000000, tau_shift, 3'b000, mu_h3};
      LANE_GRANTS_TAKEN[3:0]:   read_data = grants_taken;
      LANE_GRANTS_DROPPED[3:0]: read_data = grants_dropped;
      LANE_UPDATES_DONE[3:0]:   read_data = updates_done;
      LANE_STATUS[3:0]:         read_data = {30'h00000000, update_busy, clear_done};
      default:                  read_data = '0;
    endcase
  end

  // answer registers at once and table accesses when they finish
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end else if (table_done) begin
      reg_rvalid <= 1'b1;
      reg_rdata <= table_data;
    end else if (request_valid & request_address[10]) begin
      reg_rvalid <= 1'b1;
      reg_rdata <= (register_hit & ~request_write) ? read_data : 32'h0000_0000;
    end else begin
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule
