// Lane table port and clear

module bgcal_lane_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_start,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        update_accept,
  input  logic        update_busy,
  input  logic        update_read,
  input  logic [7:0]  update_read_address,
  input  logic        update_write,
  input  logic [7:0]  update_address,
  input  logic [31:0] h0_next,
  input  logic [31:0] h1_next,
  input  logic [31:0] h2_next,
  input  logic [31:0] h3_next,
  input  logic [63:0] bank_a_data,
  input  logic [63:0] bank_b_data,
  output logic        clear_done,
  output logic        port_free,
  output logic        table_done,
  output logic [31:0] table_data,
  output logic        reg_ready,
  output logic        bank_a_enable,
  output logic        bank_b_enable,
  output logic        bank_write,
  output logic [7:0]  bank_address,
  output logic [63:0] bank_a_write_data,
  output logic [63:0] bank_b_write_data,
  output logic [1:0]  coef_write_enable,
  output logic [6:0]  coef_write_address,
  output logic [63:0] coef_write_data,
  output logic [63:0] coef_write_mask
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DATA
  } table_state_t;

  table_state_t state;
  table_state_t state_next;

  logic       clearing;
  logic [7:0] clear_address;
  logic       table_issue;
  logic       table_write;
  logic [1:0] word;
  logic [7:0] entry;
  logic [63:0] read_word;
  logic [63:0] merged_word;

  // clear every bank word after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // a table access waits for the clear and for any update in flight
  assign entry = request_address[9:2];
  assign word = request_address[1:0];
  assign table_issue = ((state == IDLE & table_start) | state == WAIT) & clear_done & ~update_busy & ~update_accept;
  assign table_write = state == DATA & request_write;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (table_issue) begin
          state_next = DATA;
        end else if (table_start) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (table_issue) begin
          state_next = DATA;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ready <= 1'b0;
    end else begin
      state <= state_next;
      reg_ready <= (clear_done | (clearing & clear_address == 8'hFF)) & state_next == IDLE;
    end
  end

  // a grant meeting a table access between its read and its write is dropped
  assign port_free = clear_done & state != DATA;

  // read data and the merged word of a table write
  assign read_word = word[1] ? bank_b_data : bank_a_data;
  assign merged_word = word[0] ? {request_data, read_word[31:0]} : {read_word[63:32], request_data};
  assign table_done = state == DATA;
  assign table_data = request_write ? 32'h0000_0000 : (word[0] ? read_word[63:32] : read_word[31:0]);

  // accumulator bank port
  always_comb begin
    bank_a_enable = 1'b0;
    bank_b_enable = 1'b0;
    bank_write = 1'b0;
    bank_address = entry;
    bank_a_write_data = merged_word;
    bank_b_write_data = merged_word;
    if (clearing) begin
      bank_a_enable = 1'b1;
      bank_b_enable = 1'b1;
      bank_write = 1'b1;
      bank_address = clear_address;
      bank_a_write_data = '0;
      bank_b_write_data = '0;
    end else if (update_read) begin
      bank_a_enable = 1'b1;
      bank_b_enable = 1'b1;
      bank_address = update_read_address;
    end else if (update_write) begin
      bank_a_enable = 1'b1;
      bank_b_enable = 1'b1;
      bank_write = 1'b1;
      bank_address = update_address;
      bank_a_write_data = {h1_next, h0_next};
      bank_b_write_data = {h3_next, h2_next};
    end else if (table_issue | table_write) begin
      bank_a_enable = ~word[1];
      bank_b_enable = word[1];
      bank_write = table_write;
    end
  end

  // coefficient bank write port
  always_comb begin
    coef_write_enable = 2'b00;
    coef_write_address = entry[6:0];
    coef_write_data = {4{request_data[31:16]}};
    coef_write_mask = 64'h0000_0000_0000_FFFF << {word, 4'h0};
    if (clearing) begin
      coef_write_enable[clear_address[7]] = 1'b1;
      coef_write_address = clear_address[6:0];
      coef_write_data = '0;
      coef_write_mask = '1;
    end else if (update_write) begin
      coef_write_enable[update_address[7]] = 1'b1;
      coef_write_address = update_address[6:0];
      coef_write_data = {h3_next[31:16], h2_next[31:16], h1_next[31:16], h0_next[31:16]};
      coef_write_mask = '1;
    end else if (table_write) begin
      coef_write_enable[entry[7]] = 1'b1;
    end
  end

endmodule
