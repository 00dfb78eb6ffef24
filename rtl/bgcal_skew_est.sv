// Background skew estimator

module bgcal_skew_est (
  input  logic         sclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         y_valid,
  input  logic [111:0] y,
  input  logic         reg_write,
  input  logic         reg_read,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic [15:0]  skew_step
);

  // register offsets
  localparam logic [3:0] WINDOW = 4'h0;
  localparam logic [3:0] THRESH = 4'h1;
  localparam logic [3:0] WINDOWS = 4'h2;
  localparam logic [3:0] LAST = 4'h3;

  // reset values
  localparam logic [19:0] WINDOW_RESET = 20'h1_0000;
  localparam logic [31:0] THRESH_RESET = 32'h0000_8000;

  // input stage
  logic                     take;
  logic                     input_clk;
  logic                     valid1_q;
  logic                     previous1_q;
  logic [7:0][7:0]          t1_q;
  logic [7:0]               last7_q;

  // products
  logic                     product_clk;
  logic                     ok2_q;
  logic [7:0][15:0]         product2_q;

  // accumulators
  logic                     acc_enable;
  logic                     acc_clk;
  logic [19:0]              count_q;
  logic [20:0]              count_next;
  logic                     window_end;
  logic                     close3_q;
  logic [7:0][35:0]         acc_q;

  // steps
  logic [15:0]              step_code;
  logic [15:0]              step_q;
  logic                     close;
  logic                     windows_enable;
  logic                     windows_clk;
  logic [31:0]              windows_q;

  // configuration
  logic                     config_enable;
  logic                     config_clk;
  logic [19:0]              window_q;
  logic [31:0]              thresh_q;
  logic [31:0]              read_value;
  logic                     read_q;
  logic                     read_enable;
  logic                     read_clk;
  logic [31:0]              rdata_q;

  // Add a product to a sum in two halves. The high half is chosen from
  // itself, its increment and its decrement by the low half's carry and the
  // product's sign, so that the increment runs beside the 16-bit carry
  // chain, and the increment itself is split in two 10-bit parts. The choice
  // is an AND-OR, because synthesis folds a select between the two sums
  // back into one adder behind the select.
  function automatic logic [35:0] accumulate(input logic [35:0] sum, input logic [15:0] product);
    logic [16:0] low;
    logic [19:0] up;
    logic [19:0] down;
    logic        raise;
    logic        lower;
    logic        keep;
    low = {1'b0, sum[15:0]} + {1'b0, product};
    up[9:0] = sum[25:16] + 10'd1;
    up[19:10] = (&sum[25:16]) ? sum[35:26] + 10'd1 : sum[35:26];
    down[9:0] = sum[25:16] - 10'd1;
    down[19:10] = (sum[25:16] == 10'd0) ? sum[35:26] - 10'd1 : sum[35:26];
    raise = low[16] & ~product[15];
    lower = ~low[16] & product[15];
    keep = ~(raise | lower);
    return {({20{raise}} & up) | ({20{lower}} & down) | ({20{keep}} & sum[35:16]), low[15:0]};
  endfunction

  // take the top eight bits of every lane
  assign take = enable & y_valid;

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      previous1_q <= 1'b0;
    end else begin
      valid1_q <= take;
      previous1_q <= enable & valid1_q;
    end
  end

  bgcal_clock_gate u_input_cg (
    .clk_i        (sclk),
    .enable_i     (take),
    .test_enable_i(scan_en),
    .clk_o        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    for (int p = 0; p < 8; p++) begin
      t1_q[p] <= y[14 * p + 6 +: 8];
    end
    last7_q <= t1_q[7];
  end

  // multiply neighbours, pair 7 joins lane 7 before to lane 0 now
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      ok2_q <= 1'b0;
    end else begin
      ok2_q <= enable & valid1_q & previous1_q;
    end
  end

  bgcal_clock_gate u_product_cg (
    .clk_i        (sclk),
    .enable_i     (valid1_q),
    .test_enable_i(scan_en),
    .clk_o        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int p = 0; p < 7; p++) begin
      product2_q[p] <= 16'($signed(t1_q[p]) * $signed(t1_q[p + 1]));
    end
    product2_q[7] <= 16'($signed(last7_q) * $signed(t1_q[0]));
  end

  // accumulate the window, its first vector loads
  assign count_next = 21'(count_q) + 21'd1;
  assign window_end = count_next >= 21'(window_q);
  assign acc_enable = ok2_q | ~enable | ~rst_n;

  bgcal_clock_gate u_acc_cg (
    .clk_i        (sclk),
    .enable_i     (acc_enable),
    .test_enable_i(scan_en),
    .clk_o        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (!rst_n || !enable) begin
      count_q <= '0;
    end else if (ok2_q) begin
      count_q <= window_end ? 20'd0 : count_next[19:0];
    end
    if (rst_n && enable && ok2_q) begin
      for (int p = 0; p < 8; p++) begin
        if (count_q == 20'd0) begin
          acc_q[p] <= 36'($signed(product2_q[p]));
        end else begin
          acc_q[p] <= accumulate(acc_q[p], product2_q[p]);
        end
      end
    end
  end

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      close3_q <= 1'b0;
    end else begin
      close3_q <= enable & ok2_q & window_end;
    end
  end

  // As the window closes, step a lane up if its pair with the next lane
  // outweighs its pair with the lane before by more than the threshold. The
  // sums are read on the same edge on which the next window's first vector
  // loads them, so they need no copy.
  always_comb begin
    step_code = '0;
    for (int p = 1; p < 8; p++) begin
      if (38'($signed(acc_q[p])) - 38'($signed(acc_q[p - 1])) - $signed({6'b000000, thresh_q}) > 38'sd0) begin
        step_code[2 * p +: 2] = 2'b01;
      end else if (38'($signed(acc_q[p])) - 38'($signed(acc_q[p - 1])) + $signed({6'b000000, thresh_q}) < 38'sd0) begin
        step_code[2 * p +: 2] = 2'b11;
      end
    end
  end

  assign close = close3_q & enable;

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      skew_step <= '0;
    end else begin
      skew_step <= close ? step_code : 16'h0000;
    end
  end

  // count closed windows
  assign windows_enable = close | ~rst_n;

  bgcal_clock_gate u_windows_cg (
    .clk_i        (sclk),
    .enable_i     (windows_enable),
    .test_enable_i(scan_en),
    .clk_o        (windows_clk)
  );

  always_ff @(posedge windows_clk) begin
    if (!rst_n) begin
      windows_q <= '0;
      step_q <= '0;
    end else begin
      windows_q <= windows_q + 32'd1;
      step_q <= step_code;
    end
  end

  // configuration registers
  assign config_enable = reg_write | ~rst_n;

  bgcal_clock_gate u_config_cg (
    .clk_i        (sclk),
    .enable_i     (config_enable),
    .test_enable_i(scan_en),
    .clk_o        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      window_q <= WINDOW_RESET;
      thresh_q <= THRESH_RESET;
    end else begin
      if (reg_write && reg_addr == WINDOW) begin
        window_q <= reg_wdata[19:0];
      end
      if (reg_write && reg_addr == THRESH) begin
        thresh_q <= reg_wdata;
      end
    end
  end

  // read back one register
  always_comb begin
    case (reg_addr)
      WINDOW: read_value = {12'h000, window_q};
      THRESH: read_value = thresh_q;
      WINDOWS: read_value = windows_q;
      LAST: read_value = {16'h0000, step_q};
      default: read_value = '0;
    endcase
  end

  assign read_enable = reg_read | read_q | ~rst_n;

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= reg_read;
    end
  end

  bgcal_clock_gate u_read_cg (
    .clk_i        (sclk),
    .enable_i     (read_enable),
    .test_enable_i(scan_en),
    .clk_o        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n || !reg_read) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_value;
    end
  end

  assign reg_rdata = rdata_q;

endmodule
