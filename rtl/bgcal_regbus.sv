// Sample-side register bus

module bgcal_regbus
  import bgcal_pkg::*;
(
  input  logic              sclk,
  input  logic              rst_n,
  input  logic              scan_en,

  // request from the crossing, held until the next start
  input  logic              bus_start,
  input  logic              bus_write,
  input  logic [3:0]        bus_target,
  input  logic [REG_AW-1:0] bus_addr,
  input  logic [31:0]       bus_wdata,
  output logic              bus_idle,
  output logic              bus_done,
  output logic [31:0]       bus_rdata,

  // lane register bus toward the spine
  output logic [LANES-1:0]  reg_valid,
  output logic              reg_update,
  output logic              reg_write,
  output logic [REG_AW-1:0] reg_addr,
  output logic [31:0]       reg_wdata,

  // lane returns from the spine
  input  logic [LANES-1:0]  reg_ready,
  input  logic [LANES-1:0]  reg_rvalid,
  input  logic [3:0][31:0]  reg_rdata,
  input  logic [LANES-1:0]  lane_ready,
  input  logic              lanes_ready,

  // tone loop requests, registered beside the unit
  output logic              tone_write,
  output logic              tone_read,
  output logic [5:0]        tone_addr,
  output logic [31:0]       tone_wdata,
  input  logic [31:0]       tone_rdata,

  // skew estimator requests, registered beside the unit
  output logic              skew_write,
  output logic              skew_read,
  output logic [3:0]        skew_addr,
  output logic [31:0]       skew_wdata,
  input  logic [31:0]       skew_rdata,

  // top registers
  input  logic              lock,
  input  logic              upd_enable,
  input  logic [31:0]       slots_granted,
  input  logic [31:0]       signs_sent,
  output logic [3:0]        ctrl,
  output logic [7:0]        upd_period
);

  localparam logic [REG_AW-1:0] TONE_FIRST = 11'h010;
  localparam logic [REG_AW-1:0] TONE_LAST = 11'h03F;
  localparam logic [REG_AW-1:0] SKEW_FIRST = 11'h040;
  localparam logic [REG_AW-1:0] SKEW_LAST = 11'h04F;

  typedef enum logic [1:0] {
    IDLE,
    TOP_ACCESS,
    TOP_RETURN,
    LANE_ACCESS
  } state_t;

  state_t            state_q;
  logic              top_start;
  logic              lane_start;
  logic              in_tone;
  logic              in_skew;
  logic              local_write_q;
  logic              local_read_q;
  logic              select_clk;
  logic [5:0]        select_d;
  logic [5:0]        select_q;
  logic              local_enable;
  logic              local_clk;
  logic [31:0]       local_value;
  logic [31:0]       local_rdata_q;
  logic              control_enable;
  logic              control_clk;
  logic [3:0]        ctrl_q;
  logic [7:0]        period_q;
  logic              bus_enable;
  logic              bus_clk;
  logic              update_q;
  logic              write_q;
  logic [REG_AW-1:0] addr_q;
  logic [31:0]       wdata_q;
  logic [LANES-1:0]  pending_q;
  logic [LANES-1:0]  issued_q;
  logic [LANES-1:0]  returned_q;
  logic [LANES-1:0]  issue;
  logic [LANES-1:0]  returned;
  logic              lanes_done;
  logic [31:0]       lane_rdata;
  logic              done_d;
  logic              done_q;
  logic [31:0]       rdata_d;
  logic              rdata_enable;
  logic              rdata_clk;
  logic [31:0]       rdata_q;

  assign top_start = bus_start & (bus_target == TARGET_TOP);
  assign lane_start = bus_start & (bus_target != TARGET_TOP);

  // decode the top windows
  assign in_tone = (bus_addr >= TONE_FIRST) & (bus_addr <= TONE_LAST);
  assign in_skew = (bus_addr >= SKEW_FIRST) & (bus_addr <= SKEW_LAST);

  // Decode the requests to the tone loop and the estimator. Each is
  // registered beside its unit, so that the wire to the unit ends in a
  // register and not in the unit's own decode.
  assign tone_write = top_start & bus_write & in_tone;
  assign tone_read = top_start & ~bus_write & in_tone;
  assign tone_addr = bus_addr[5:0] - 6'h10;
  assign tone_wdata = bus_wdata;
  assign skew_write = top_start & bus_write & in_skew;
  assign skew_read = top_start & ~bus_write & in_skew;
  assign skew_addr = bus_addr[3:0];
  assign skew_wdata = bus_wdata;

  // strobe the top registers for one cycle
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      local_write_q <= 1'b0;
      local_read_q <= 1'b0;
    end else begin
      local_write_q <= top_start & bus_write & ~in_tone & ~in_skew;
      local_read_q <= top_start & ~bus_write & ~in_tone & ~in_skew;
    end
  end

  // decode the top register address together with the strobes
  assign select_d[0] = bus_addr == TOP_ID;
  assign select_d[1] = bus_addr == TOP_CTRL;
  assign select_d[2] = bus_addr == TOP_UPD_PERIOD;
  assign select_d[3] = bus_addr == TOP_STATUS;
  assign select_d[4] = bus_addr == TOP_SLOTS_GRANTED;
  assign select_d[5] = bus_addr == TOP_SIGNS_SENT;

  bgcal_clock_gate u_select_cg (
    .clk_i        (sclk),
    .enable_i     (top_start),
    .test_enable_i(scan_en),
    .clk_o        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q <= select_d;
  end

  // read the top registers, one select at most is set
  assign local_value = ({32{select_q[0]}} & ID_VALUE)
                     | ({32{select_q[1]}} & {28'd0, ctrl_q})
                     | ({32{select_q[2]}} & {24'd0, period_q})
                     | ({32{select_q[3]}} & {16'd0, lane_ready, 5'd0, upd_enable, lanes_ready, lock})
                     | ({32{select_q[4]}} & slots_granted)
                     | ({32{select_q[5]}} & signs_sent);

  // load the read value, then clear it after the return
  assign local_enable = local_read_q | (state_q == TOP_RETURN) | ~rst_n;

  bgcal_clock_gate u_local_cg (
    .clk_i        (sclk),
    .enable_i     (local_enable),
    .test_enable_i(scan_en),
    .clk_o        (local_clk)
  );

  always_ff @(posedge local_clk) begin
    if (!rst_n || !local_read_q) begin
      local_rdata_q <= '0;
    end else begin
      local_rdata_q <= local_value;
    end
  end

  // write the top registers
  assign control_enable = (local_write_q & (select_q[1] | select_q[2])) | ~rst_n;

  bgcal_clock_gate u_control_cg (
    .clk_i        (sclk),
    .enable_i     (control_enable),
    .test_enable_i(scan_en),
    .clk_o        (control_clk)
  );

  // Store a period below 4 as 4, because the oscillator step is a
  // four-cycle path.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ctrl_q <= '0;
      period_q <= 8'd4;
    end else if (select_q[1]) begin
      ctrl_q <= bus_wdata[3:0];
    end else if (bus_wdata[7:2] == 6'd0) begin
      period_q <= 8'd4;
    end else begin
      period_q <= bus_wdata[7:0];
    end
  end

  assign ctrl = ctrl_q;
  assign upd_period = period_q;

  // load the lane bus at the start of a lane request
  assign bus_enable = lane_start | ~rst_n;

  bgcal_clock_gate u_bus_cg (
    .clk_i        (sclk),
    .enable_i     (bus_enable),
    .test_enable_i(scan_en),
    .clk_o        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      write_q <= bus_write;
      addr_q <= bus_addr;
      wdata_q <= bus_wdata;
    end
  end

  // send each lane its pulse once it is ready
  // The bus fields reach the spine a cycle before the first pulse, because
  // the pulse is issued no earlier than the cycle after the load.
  assign issue = (state_q == LANE_ACCESS) ? (pending_q & ~issued_q & reg_ready) : '0;
  assign returned = returned_q | (reg_rvalid & pending_q);
  assign lanes_done = (state_q == LANE_ACCESS) & (returned == pending_q);
  assign lane_rdata = reg_rdata[0] | reg_rdata[1] | reg_rdata[2] | reg_rdata[3];

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      update_q <= 1'b0;
      pending_q <= '0;
      issued_q <= '0;
      returned_q <= '0;
      reg_valid <= '0;
    end else begin
      update_q <= lane_start;
      reg_valid <= issue;
      if (lane_start) begin
        pending_q <= (bus_target == TARGET_ALL) ? '1 : (LANES'(1) << bus_target[2:0]);
        issued_q <= '0;
        returned_q <= '0;
      end else begin
        issued_q <= issued_q | issue;
        returned_q <= returned;
      end
    end
  end

  assign reg_update = update_q;
  assign reg_write = write_q;
  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;

  // sequence the request
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (top_start) begin
            state_q <= TOP_ACCESS;
          end else if (lane_start) begin
            state_q <= LANE_ACCESS;
          end
        end
        TOP_ACCESS: begin
          state_q <= TOP_RETURN;
        end
        TOP_RETURN: begin
          state_q <= IDLE;
        end
        LANE_ACCESS: begin
          if (lanes_done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // return the completion and its read data
  // The read data has no reset. The configuration side may take it up to
  // three cclk cycles after the acknowledge, and a sample-side reset in that
  // window must not change it under the crossing.
  assign done_d = (state_q == TOP_RETURN) | lanes_done;
  assign rdata_d = (state_q == TOP_RETURN) ? (tone_rdata | skew_rdata | local_rdata_q) : lane_rdata;
  assign rdata_enable = done_d;

  bgcal_clock_gate u_rdata_cg (
    .clk_i        (sclk),
    .enable_i     (rdata_enable),
    .test_enable_i(scan_en),
    .clk_o        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= rdata_d;
  end

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= done_d;
    end
  end

  assign bus_idle = state_q == IDLE;
  assign bus_done = done_q;
  assign bus_rdata = rdata_q;

endmodule
