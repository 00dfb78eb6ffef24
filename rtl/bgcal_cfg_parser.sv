// Configuration packet parser

module bgcal_cfg_parser
  import bgcal_pkg::*;
(
  input  logic              cclk,
  input  logic              rst_n,
  input  logic              scan_en,

  // request stream
  input  logic              cfg_in_valid,
  input  logic [31:0]       cfg_in_data,
  output logic              cfg_in_ready,

  // response stream
  output logic              cfg_out_valid,
  output logic [31:0]       cfg_out_data,
  input  logic              cfg_out_ready,

  // request crossing
  input  logic              cross_ready,
  input  logic              cross_idle,
  input  logic              cross_done,
  input  logic [31:0]       cross_rdata,
  output logic              req_start,
  output logic              req_cancel,
  output logic              req_write,
  output logic [3:0]        req_target,
  output logic [REG_AW-1:0] req_addr,
  output logic [31:0]       req_wdata
);

  // first top address past the control registers
  localparam logic [REG_AW-1:0] TONE_FIRST = 11'h010;
  localparam logic [REG_AW-1:0] TONE_LAST = 11'h01B;
  localparam logic [REG_AW-1:0] ROTATION_FIRST = 11'h020;
  localparam logic [REG_AW-1:0] ROTATION_LAST = 11'h02F;
  localparam logic [REG_AW-1:0] SKEW_FIRST = 11'h040;
  localparam logic [REG_AW-1:0] SKEW_LAST = 11'h043;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    CHECK,
    WAIT,
    RESPONSE_HEADER,
    RESPONSE_DATA
  } state_t;

  state_t            state_q;
  state_t            state_d;
  logic              in_ready_q;
  logic              header_accept;
  logic              data_accept;
  logic              out_accept;
  logic [3:0]        in_opcode;
  logic [3:0]        in_target;
  logic [REG_AW-1:0] in_addr;
  logic              opcode_known;
  logic              target_known;
  logic              lane_target;
  logic              addr_mapped;
  logic              in_bad;
  logic              header_clk;
  logic [3:0]        opcode_q;
  logic [3:0]        target_q;
  logic [REG_AW-1:0] addr_q;
  logic              bad_q;
  logic              wdata_clk;
  logic [31:0]       wdata_q;
  logic              timer_enable;
  logic              timer_clk;
  logic [7:0]        timer_q;
  logic              timeout;
  logic              rdata_clk;
  logic [31:0]       rdata_q;
  logic              respond;
  logic [3:0]        status_d;
  logic [3:0]        status_q;
  logic              out_valid_q;
  logic [31:0]       out_data_q;
  logic [31:0]       response_header;
  logic [31:0]       response_data;

  assign header_accept = (state_q == IDLE) & in_ready_q & cfg_in_valid;
  assign data_accept = (state_q == DATA) & in_ready_q & cfg_in_valid;
  assign out_accept = out_valid_q & cfg_out_ready;

  // decode the header
  assign in_opcode = cfg_in_data[31:28];
  assign in_target = cfg_in_data[27:24];
  assign in_addr = cfg_in_data[REG_AW-1:0];

  assign opcode_known = (in_opcode == OP_WRITE) | (in_opcode == OP_READ);
  assign lane_target = ~in_target[3] | (in_target == TARGET_ALL);
  assign target_known = lane_target | (in_target == TARGET_TOP);

  always_comb begin
    if (lane_target) begin
      addr_mapped = in_addr <= LANE_LAST_REG;
    end else begin
      addr_mapped = (in_addr <= TOP_STATUS)
                  | ((in_addr >= TONE_FIRST) & (in_addr <= TONE_LAST))
                  | ((in_addr >= ROTATION_FIRST) & (in_addr <= ROTATION_LAST))
                  | ((in_addr >= SKEW_FIRST) & (in_addr <= SKEW_LAST))
                  | ((in_addr >= TOP_SLOTS_GRANTED) & (in_addr <= TOP_SIGNS_SENT));
    end
  end

  assign in_bad = ~opcode_known | ~target_known | ~addr_mapped | ((in_opcode == OP_READ) & (in_target == TARGET_ALL));

  // keep the header
  bgcal_clock_gate u_header_cg (
    .clk_i        (cclk),
    .enable_i     (header_accept),
    .test_enable_i(scan_en),
    .clk_o        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    opcode_q <= in_opcode;
    target_q <= in_target;
    addr_q <= in_addr;
    bad_q <= in_bad;
  end

  // keep the write data
  bgcal_clock_gate u_wdata_cg (
    .clk_i        (cclk),
    .enable_i     (data_accept),
    .test_enable_i(scan_en),
    .clk_o        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= cfg_in_data;
  end

  // time the data word of a write
  // The count starts at zero on the header edge, so a data word is still
  // taken on the 256th edge after it.
  assign timer_enable = header_accept | (state_q == DATA) | ~rst_n;
  assign timeout = (state_q == DATA) & ~data_accept & (timer_q == 8'(PACKET_TIMEOUT - 1));

  bgcal_clock_gate u_timer_cg (
    .clk_i        (cclk),
    .enable_i     (timer_enable),
    .test_enable_i(scan_en),
    .clk_o        (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_n || header_accept) begin
      timer_q <= '0;
    end else begin
      timer_q <= timer_q + 8'd1;
    end
  end

  // keep the read data at the acknowledge
  bgcal_clock_gate u_rdata_cg (
    .clk_i        (cclk),
    .enable_i     (cross_done),
    .test_enable_i(scan_en),
    .clk_o        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= cross_rdata;
  end

  // sequence the packet
  always_comb begin
    state_d = state_q;
    respond = 1'b0;
    status_d = STATUS_OK;
    req_start = 1'b0;
    req_cancel = 1'b0;
    case (state_q)
      IDLE: begin
        if (header_accept) begin
          state_d = (in_opcode == OP_WRITE) ? DATA : CHECK;
        end
      end
      DATA: begin
        if (data_accept) begin
          state_d = CHECK;
        end else if (timeout) begin
          respond = 1'b1;
          status_d = STATUS_TIMEOUT;
        end
      end
      CHECK: begin
        if (bad_q) begin
          respond = 1'b1;
          status_d = STATUS_BAD;
        end else if (!cross_ready) begin
          respond = 1'b1;
          status_d = STATUS_ABORTED;
        end else if (cross_idle) begin
          req_start = 1'b1;
          state_d = WAIT;
        end
      end
      WAIT: begin
        if (cross_done) begin
          respond = 1'b1;
          status_d = STATUS_OK;
        end else if (!cross_ready) begin
          respond = 1'b1;
          status_d = STATUS_ABORTED;
          req_cancel = 1'b1;
        end
      end
      RESPONSE_HEADER: begin
        if (out_accept) begin
          state_d = RESPONSE_DATA;
        end
      end
      RESPONSE_DATA: begin
        if (out_accept) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
    if (respond) begin
      state_d = RESPONSE_HEADER;
    end
  end

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      in_ready_q <= 1'b0;
      status_q <= STATUS_OK;
    end else begin
      state_q <= state_d;
      in_ready_q <= ((state_d == IDLE) & cross_ready) | (state_d == DATA);
      if (respond) begin
        status_q <= status_d;
      end
    end
  end

  // build the response words
  assign response_header = {opcode_q, target_q, status_d, 9'd0, addr_q};
  assign response_data = ((status_q == STATUS_OK) && (opcode_q == OP_READ)) ? rdata_q : '0;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else if (respond) begin
      out_valid_q <= 1'b1;
      out_data_q <= response_header;
    end else if (out_accept && state_q == RESPONSE_HEADER) begin
      out_data_q <= response_data;
    end else if (out_accept) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end
  end

  assign cfg_in_ready = in_ready_q;
  assign cfg_out_valid = out_valid_q;
  assign cfg_out_data = out_data_q;

  assign req_write = opcode_q == OP_WRITE;
  assign req_target = target_q;
  assign req_addr = addr_q;
  assign req_wdata = wdata_q;

endmodule
