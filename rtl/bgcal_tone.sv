// Tone-replica loop

module bgcal_tone (
  input  logic        sclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        slot,
  input  logic [2:0]  slot_lane,
  input  logic [11:0] x0,
  input  logic        x0_valid,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic [14:0] replica,
  output logic        lock
);

  // register offsets
  localparam logic [5:0] FREQ = 6'h00;
  localparam logic [5:0] AMP = 6'h01;
  localparam logic [5:0] INIT = 6'h02;
  localparam logic [5:0] GAIN = 6'h03;
  localparam logic [5:0] LOCK = 6'h04;
  localparam logic [5:0] LOCK_TIME = 6'h05;
  localparam logic [5:0] STATUS = 6'h06;
  localparam logic [5:0] ERROR = 6'h07;
  localparam logic [5:0] STATE_X1 = 6'h08;
  localparam logic [5:0] STATE_X2 = 6'h09;
  localparam logic [5:0] WORD_F = 6'h0A;
  localparam logic [5:0] WORD_A = 6'h0B;

  // reset values
  localparam logic signed [19:0] INIT_RESET = 20'sh08000;
  localparam logic [31:0]        GAIN_RESET = 32'h6B0A_0B0A;
  localparam logic [31:0]        LOCK_RESET = 32'h0200_0100;
  localparam logic [23:0]        LOCK_TIME_RESET = 24'h06_0400;
  localparam logic [17:0]        ROT_ONE = 18'h08000;
  localparam logic [17:0]        WORD_ONE = 18'h20000;
  localparam logic [23:0]        AVG_START = 24'hFF_FFFF;
  localparam logic [16:0]        COUNT_TOP = 17'h1_FFFF;

  // input stage
  logic               run_q;
  logic               slot_q;
  logic [12:2]        strobe_q;
  logic               input_enable;
  logic               input_clk;
  logic [2:0]         lane_q;
  logic signed [11:0] x0_q;
  logic signed [12:0] x0_negated_q;
  logic               x0_valid_q;

  // oscillator
  logic signed [19:0] x1;
  logic signed [19:0] x2;
  logic signed [17:0] wf;
  logic        [17:0] wa;

  // detector
  logic               stage2_clk;
  logic signed [21:0] scaled;
  logic signed [21:0] error_wide;
  logic signed [21:0] sum_wide;
  logic signed [20:0] quad_wide;
  logic signed [15:0] e2_q;
  logic signed [15:0] e2_power_q;
  logic [17:0]        q2_digits_q;
  logic [17:0]        i2_digits_q;
  logic               v2_q;
  logic               agree2_q;
  logic               stage3_clk;
  logic signed [27:0] pd3_q;
  logic signed [27:0] ad3_q;
  logic               v3_q;
  logic        [15:0] mag3_q;

  // loop filter
  logic [9:0]         shift_q;
  logic [4:0]         kp;
  logic [4:0]         kap;
  logic [4:0]         ki_next;
  logic [4:0]         kai_next;
  logic [3:0]         gear;
  logic               increment_enable;
  logic               increment_clk;
  logic signed [35:0] finc_q;
  logic signed [35:0] ainc_q;
  logic               filter_update;
  logic               filter_enable;
  logic               filter_clk;
  logic [2:0]         low_pass;
  logic [6:0]         low_mask;
  logic signed [27:0] pdf_q;
  logic signed [27:0] adf_q;
  logic signed [27:0] pdf_next;
  logic signed [27:0] adf_next;
  logic signed [31:0] facc_q;
  logic signed [31:0] aacc_q;
  logic signed [31:0] facc_next;
  logic signed [31:0] aacc_next;
  logic signed [31:0] pf_next;
  logic signed [31:0] pa_next;
  logic               stage4_enable;
  logic               stage4_clk;
  logic signed [31:0] pf4_q;
  logic signed [31:0] pa4_q;
  logic               v4_q;
  logic signed [24:0] delta4_q;
  logic               word_enable;
  logic               word_clk;
  logic signed [33:0] word_f_total;
  logic signed [33:0] word_a_total;
  logic signed [19:0] word_f_top;
  logic signed [19:0] word_a_top;
  logic signed [17:0] wfn_q;
  logic        [17:0] wan_q;
  logic        [13:0] resf_q;
  logic        [13:0] resa_q;

  // polarity vote
  logic               vote_update;
  logic               vote_enable;
  logic               vote_clk;
  logic signed [7:0]  vote_next;
  logic signed [7:0]  vote_q;
  logic [5:0]         votes_q;
  logic               polarity_q;

  // lock detector
  logic               lock_enable;
  logic               lock_clk;
  logic        [23:0] avg_q;
  logic               v5_q;
  logic        [16:0] count_q;
  logic        [17:0] count_plus_q;
  logic               count_full;
  logic        [15:0] level;
  logic               narrow_q;
  logic               lock_q;

  // configuration
  logic               init_write;
  logic               gain_write;
  logic               lock_cfg_write;
  logic               lock_time_write;
  logic               init_clk;
  logic               gain_clk;
  logic               lock_cfg_clk;
  logic               lock_time_clk;
  logic signed [19:0] init_q;
  logic [31:0]        gain_q;
  logic [31:0]        lock_cfg_q;
  logic [23:0]        lock_time_q;
  logic [7:0][17:0]   rot_c;
  logic [7:0][17:0]   rot_d;
  logic [31:0]        read_value;
  logic               read_q;
  logic               read_enable;
  logic               read_clk;
  logic [31:0]        rdata_q;

  function automatic logic signed [31:0] sat32(input logic signed [43:0] value);
    if (value > 44'sh0_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end
    if (value < -44'sh0_8000_0000) begin
      return -32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [21:0] value);
    if (value > 22'sd2047) begin
      return 12'sd2047;
    end
    if (value < -22'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Recode a 12-bit operand into six radix-4 digits -2 to 2, each as its
  // sign, a single and a double of the other operand, so that the products
  // of the next stage start from the digits.
  function automatic logic [17:0] recode12(input logic signed [11:0] value);
    logic [5:0] negative;
    logic [5:0] single;
    logic [5:0] double;
    logic       below;
    for (int i = 0; i < 6; i++) begin
      below = (i == 0) ? 1'b0 : value[2 * i - 1];
      single[i] = value[2 * i] ^ below;
      double[i] = (value[2 * i + 1] & ~value[2 * i] & ~below) | (~value[2 * i + 1] & value[2 * i] & below);
      negative[i] = value[2 * i + 1] & ~(value[2 * i] & below);
    end
    return {negative, single, double};
  endfunction

  // multiply a 16-bit operand by six digits, digit r weighing 4^r
  function automatic logic signed [27:0] digit_product(input logic signed [15:0] value,
                                                       input logic [17:0] digits);
    logic signed [17:0] magnitude;
    logic signed [17:0] row;
    logic signed [27:0] sum;
    sum = '0;
    for (int r = 0; r < 6; r++) begin
      magnitude = '0;
      if (digits[6 + r]) begin
        magnitude = 18'(value);
      end else if (digits[r]) begin
        magnitude = 18'(value) <<< 1;
      end
      row = digits[12 + r] ? ~magnitude : magnitude;
      sum = sum + (28'(row) <<< (2 * r)) + (28'(digits[12 + r]) << (2 * r));
    end
    return sum;
  endfunction

  // integral increment, (value * 2^8) >>> shift, shift 31 off
  function automatic logic signed [35:0] increment(input logic signed [27:0] value,
                                                   input logic [4:0] shift);
    if (shift == 5'd31) begin
      return '0;
    end
    return (36'(value) <<< 8) >>> shift;
  endfunction

  // low-pass step, value + ((target - value) >>> shift)
  // The sum is formed as value - (value >>> shift) + (target >>> shift), less
  // one where the bits shifted out of target are below those of value. That
  // gives the same result without the subtraction ahead of the shifter.
  function automatic logic signed [27:0] low_pass_step(input logic signed [27:0] value,
                                                       input logic signed [27:0] target,
                                                       input logic [2:0] shift,
                                                       input logic [6:0] mask);
    logic signed [27:0] value_shifted;
    logic signed [27:0] target_shifted;
    logic signed [27:0] borrow;
    value_shifted = value >>> shift;
    target_shifted = target >>> shift;
    borrow = ((target[6:0] & mask) < (value[6:0] & mask)) ? 28'sd1 : 28'sd0;
    return value - value_shifted + target_shifted - borrow;
  endfunction

  // proportional term, rnd(value * 2^14, shift), shift 31 off
  function automatic logic signed [31:0] proportional(input logic signed [27:0] value,
                                                      input logic [4:0] shift);
    logic signed [41:0] wide;
    logic signed [41:0] half;
    wide = 42'(value) <<< 14;
    half = wide >>> (shift - 5'd1);
    if (shift == 5'd31) begin
      return '0;
    end
    if (shift == 5'd0) begin
      return sat32(44'(wide));
    end
    return sat32((44'(half) + 44'sd1) >>> 1);
  endfunction

  // shift once the loop tracks, 31 stays off
  function automatic logic [4:0] geared(input logic [4:0] shift, input logic [4:0] extra);
    logic [5:0] total;
    total = 6'(shift) + 6'(extra);
    if (shift == 5'd31) begin
      return 5'd31;
    end
    if (total > 6'd30) begin
      return 5'd30;
    end
    return total[4:0];
  endfunction

  // register the strobe, run and the slot's sample (edge A+1)
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      slot_q <= 1'b0;
      strobe_q <= '0;
    end else begin
      run_q <= run;
      slot_q <= slot & run;
      strobe_q <= {strobe_q[11:2], slot_q};
    end
  end

  assign input_enable = slot & run;

  bgcal_clock_gate u_input_cg (
    .clk_i        (sclk),
    .enable_i     (input_enable),
    .test_enable_i(scan_en),
    .clk_o        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    lane_q <= slot_lane;
    x0_q <= x0;
    x0_negated_q <= -13'($signed(x0));
    x0_valid_q <= x0_valid;
  end

  // step the oscillator on edge A+2
  bgcal_tone_osc u_osc (
    .sclk   (sclk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .run    (run_q),
    .slot   (slot_q),
    .init   (init_q),
    .wf_next(wfn_q),
    .wa_next(wan_q),
    .x1     (x1),
    .x2     (x2),
    .wf     (wf),
    .wa     (wa)
  );

  // rotate the state into the replica
  assign rot_c[0] = ROT_ONE;
  assign rot_d[0] = '0;

  bgcal_tone_rotate u_rotate (
    .sclk   (sclk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .slot   (slot_q),
    .lane   (lane_q),
    .x1     (x1),
    .x2     (x2),
    .rot_c  (rot_c),
    .rot_d  (rot_d),
    .negate (polarity_q),
    .first  (strobe_q[2]),
    .second (strobe_q[3]),
    .third  (strobe_q[4]),
    .fourth (strobe_q[5]),
    .hold   (strobe_q[8]),
    .update (strobe_q[12]),
    .replica(replica)
  );

  // error and detector operands (A+2)
  assign scaled = polarity_q ? 22'(x0_negated_q) <<< 5 : 22'(x0_q) <<< 5;
  assign error_wide = (22'(scaled) - 22'(x1) + 22'sd2) >>> 2;
  assign sum_wide = (22'(scaled) + 22'(x1) + 22'sd128) >>> 8;
  assign quad_wide = (21'(x2) + 21'sd128) >>> 8;

  bgcal_clock_gate u_stage2_cg (
    .clk_i        (sclk),
    .enable_i     (slot_q),
    .test_enable_i(scan_en),
    .clk_o        (stage2_clk)
  );

  // Keep the error twice, once for each product, to halve its fan-out.
  always_ff @(posedge stage2_clk) begin
    if (error_wide > 22'sd32767) begin
      e2_q <= 16'sd32767;
      e2_power_q <= 16'sd32767;
    end else if (error_wide < -22'sd32768) begin
      e2_q <= -16'sd32768;
      e2_power_q <= -16'sd32768;
    end else begin
      e2_q <= error_wide[15:0];
      e2_power_q <= error_wide[15:0];
    end
    q2_digits_q <= recode12(sat12(22'(quad_wide)));
    i2_digits_q <= recode12(sat12(sum_wide));
    v2_q <= x0_valid_q;
    agree2_q <= scaled[21] == x1[19];
  end

  // phase and power products (A+3)
  bgcal_clock_gate u_stage3_cg (
    .clk_i        (sclk),
    .enable_i     (strobe_q[2]),
    .test_enable_i(scan_en),
    .clk_o        (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    pd3_q <= digit_product(e2_q, q2_digits_q);
    ad3_q <= digit_product(e2_power_q, i2_digits_q);
    v3_q <= v2_q;
    mag3_q <= e2_q[15] ? 16'(-17'(e2_q)) : 16'(e2_q);
  end

  // Vote on the sign of the input against x1 over 64 slots. A loop that sits
  // beyond about 135 degrees while acquiring turns its view of the input and
  // the replica over, because a sinusoidal detector hangs near 180 degrees.
  assign vote_update = strobe_q[2] & v2_q & run_q;
  assign vote_next = vote_q + (agree2_q ? 8'sd1 : -8'sd1);
  assign vote_enable = vote_update | ~run_q | ~rst_n;

  bgcal_clock_gate u_vote_cg (
    .clk_i        (sclk),
    .enable_i     (vote_enable),
    .test_enable_i(scan_en),
    .clk_o        (vote_clk)
  );

  always_ff @(posedge vote_clk) begin
    if (!rst_n || !run_q) begin
      vote_q <= '0;
      votes_q <= '0;
      polarity_q <= 1'b0;
    end else if (votes_q == 6'd63) begin
      vote_q <= '0;
      votes_q <= '0;
      if (vote_next < -8'sd32 && !narrow_q) begin
        polarity_q <= ~polarity_q;
      end
    end else begin
      vote_q <= vote_next;
      votes_q <= votes_q + 6'd1;
    end
  end

  // effective shifts, one cycle after the gear or the gains change
  assign gear = narrow_q ? lock_time_q[23:20] : 4'd0;
  assign ki_next = geared(gain_q[12:8], 5'(gear) <<< 1);
  assign kai_next = geared(gain_q[28:24], 5'(gear) <<< 1);

  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      shift_q <= {GAIN_RESET[20:16], GAIN_RESET[4:0]};
    end else begin
      shift_q[4:0] <= geared(gain_q[4:0], 5'(gear));
      shift_q[9:5] <= geared(gain_q[20:16], 5'(gear));
    end
  end

  assign kp = shift_q[4:0];
  assign kap = shift_q[9:5];

  // Form the integral increments on the edge before the filter update (A+3),
  // from the filter output as it stands and the integral shifts as they
  // stand after that edge. Slots are at least four cycles apart, so the
  // filter output cannot change on that edge except by its clear, which
  // clears the increments too.
  assign increment_enable = strobe_q[2] | ~run_q | ~rst_n;

  bgcal_clock_gate u_increment_cg (
    .clk_i        (sclk),
    .enable_i     (increment_enable),
    .test_enable_i(scan_en),
    .clk_o        (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    if (!rst_n || !run_q) begin
      finc_q <= '0;
      ainc_q <= '0;
    end else begin
      finc_q <= increment(pdf_q, ki_next);
      ainc_q <= increment(adf_q, kai_next);
    end
  end

  // Judge the check below only once the synchronized reset has been seen low.
  // Gate-level runs start every register at one or at random, and the strobe
  // pipeline holds that start until the reset arrives. Only the assertion
  // reads the flag, so synthesis drops it.
  bit reset_seen = 1'b0;

  always @(posedge sclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check that no filter update follows another on the next edge
  filter_spacing : assert property (
    @(posedge sclk) disable iff (!rst_n || !reset_seen)
    strobe_q[3] |-> !$past(strobe_q[3], 1)
  );

  // Low-pass both detectors before the loop filter, which reads the previous
  // output (A+4). The detectors carry a ripple at twice the tone while the
  // loop acquires, and through the proportional path into w_f it can hold the
  // loop away from lock at some step angles.
  assign low_pass = gain_q[31:29];
  assign low_mask = 7'((8'd1 << low_pass) - 8'd1);
  assign pdf_next = low_pass_step(pdf_q, pd3_q, low_pass, low_mask);
  assign adf_next = low_pass_step(adf_q, ad3_q, low_pass, low_mask);

  // integrate frequency and amplitude (A+4), a register write wins
  assign filter_update = strobe_q[3] & v3_q & run_q;
  assign facc_next = sat32(44'(facc_q) + 44'(finc_q));
  assign aacc_next = sat32(44'(aacc_q) + 44'(ainc_q));
  assign filter_enable = filter_update | reg_write | ~run_q | ~rst_n;

  bgcal_clock_gate u_filter_cg (
    .clk_i        (sclk),
    .enable_i     (filter_enable),
    .test_enable_i(scan_en),
    .clk_o        (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      facc_q <= '0;
      aacc_q <= '0;
    end else begin
      if (reg_write && reg_addr == FREQ) begin
        facc_q <= reg_wdata;
      end else if (filter_update) begin
        facc_q <= facc_next;
      end
      if (reg_write && reg_addr == AMP) begin
        aacc_q <= reg_wdata;
      end else if (filter_update) begin
        aacc_q <= aacc_next;
      end
    end
    if (!rst_n || !run_q) begin
      pdf_q <= '0;
      adf_q <= '0;
    end else if (filter_update) begin
      pdf_q <= pdf_next;
      adf_q <= adf_next;
    end
  end

  // proportional terms and the error against its average (A+4)
  assign pf_next = v3_q ? proportional(pdf_q, kp) : '0;
  assign pa_next = v3_q ? proportional(adf_q, kap) : '0;
  assign stage4_enable = strobe_q[3] | ~run_q | ~rst_n;

  bgcal_clock_gate u_stage4_cg (
    .clk_i        (sclk),
    .enable_i     (stage4_enable),
    .test_enable_i(scan_en),
    .clk_o        (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    if (!rst_n || !run_q) begin
      pf4_q <= '0;
      pa4_q <= '0;
    end else begin
      pf4_q <= pf_next;
      pa4_q <= pa_next;
    end
    if (strobe_q[3]) begin
      v4_q <= v3_q;
      delta4_q <= $signed({1'b0, mag3_q, 8'h00}) - $signed({1'b0, avg_q});
    end
  end

  // dither the control words to 18 bits (A+5)
  assign word_f_total = 34'(facc_q) + 34'(pf4_q) + 34'($signed({1'b0, resf_q}));
  assign word_a_total = 34'(aacc_q) + 34'(pa4_q) + 34'($signed({1'b0, resa_q}));
  assign word_f_top = 20'(word_f_total >>> 14);
  assign word_a_top = 20'(word_a_total >>> 14) + 20'sh20000;
  assign word_enable = strobe_q[4] | ~run_q | ~rst_n;

  bgcal_clock_gate u_word_cg (
    .clk_i        (sclk),
    .enable_i     (word_enable),
    .test_enable_i(scan_en),
    .clk_o        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      wfn_q <= '0;
      wan_q <= WORD_ONE;
      resf_q <= '0;
      resa_q <= '0;
    end else begin
      if (word_f_top > 20'sd131071) begin
        wfn_q <= 18'sd131071;
      end else if (word_f_top < -20'sd131072) begin
        wfn_q <= -18'sd131072;
      end else begin
        wfn_q <= word_f_top[17:0];
      end
      // keep w_a within 1 +- 1/16, so one step never empties the state
      if (word_a_top > 20'sd139264) begin
        wan_q <= 18'd139264;
      end else if (word_a_top < 20'sd122880) begin
        wan_q <= 18'd122880;
      end else begin
        wan_q <= word_a_top[17:0];
      end
      // clear the residues while stopped, so the words do not depend on how
      // long the set-up took
      resf_q <= run_q ? word_f_total[13:0] : 14'd0;
      resa_q <= run_q ? word_a_total[13:0] : 14'd0;
    end
  end

  // average the error (A+5), then count quiet slots (A+6)
  // The count is kept with its successor beside it, so that the thresholds
  // compare against a register. At the top the successor still exceeds both
  // thresholds, which holds the count as the stop demands.
  assign level = avg_q[23:8];
  assign count_full = count_q == COUNT_TOP;
  assign lock_enable = strobe_q[4] | strobe_q[5] | ~run_q | ~rst_n;

  bgcal_clock_gate u_lock_cg (
    .clk_i        (sclk),
    .enable_i     (lock_enable),
    .test_enable_i(scan_en),
    .clk_o        (lock_clk)
  );

  always_ff @(posedge lock_clk) begin
    if (!rst_n || !run_q) begin
      avg_q <= AVG_START;
      v5_q <= 1'b0;
      count_q <= '0;
      count_plus_q <= 18'd1;
      narrow_q <= 1'b0;
      lock_q <= 1'b0;
    end else begin
      if (strobe_q[4]) begin
        v5_q <= v4_q;
        if (v4_q) begin
          avg_q <= 24'(25'($signed({1'b0, avg_q})) + (delta4_q >>> lock_time_q[19:16]));
        end
      end
      if (strobe_q[5] && v5_q) begin
        if (level >= lock_cfg_q[31:16]) begin
          count_q <= '0;
          count_plus_q <= 18'd1;
          narrow_q <= 1'b0;
          lock_q <= 1'b0;
        end else if (level < lock_cfg_q[15:0]) begin
          if (!count_full) begin
            count_q <= count_plus_q[16:0];
            count_plus_q <= count_plus_q + 18'd1;
          end
          if (count_plus_q >= 18'(lock_time_q[15:0])) begin
            narrow_q <= 1'b1;
          end
          if (count_plus_q >= (18'(lock_time_q[15:0]) <<< 1)) begin
            lock_q <= 1'b1;
          end
        end
      end
    end
  end

  // configuration registers, each behind its own clock gate
  assign init_write = reg_write & (reg_addr == INIT);
  assign gain_write = reg_write & (reg_addr == GAIN);
  assign lock_cfg_write = reg_write & (reg_addr == LOCK);
  assign lock_time_write = reg_write & (reg_addr == LOCK_TIME);

  bgcal_clock_gate u_init_cg (
    .clk_i        (sclk),
    .enable_i     (init_write | ~rst_n),
    .test_enable_i(scan_en),
    .clk_o        (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_q <= INIT_RESET;
    end else begin
      init_q <= reg_wdata[19:0];
    end
  end

  bgcal_clock_gate u_gain_cg (
    .clk_i        (sclk),
    .enable_i     (gain_write | ~rst_n),
    .test_enable_i(scan_en),
    .clk_o        (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!rst_n) begin
      gain_q <= GAIN_RESET;
    end else begin
      gain_q <= reg_wdata & 32'hFF1F_1F1F;
    end
  end

  bgcal_clock_gate u_lock_cfg_cg (
    .clk_i        (sclk),
    .enable_i     (lock_cfg_write | ~rst_n),
    .test_enable_i(scan_en),
    .clk_o        (lock_cfg_clk)
  );

  always_ff @(posedge lock_cfg_clk) begin
    if (!rst_n) begin
      lock_cfg_q <= LOCK_RESET;
    end else begin
      lock_cfg_q <= reg_wdata;
    end
  end

  bgcal_clock_gate u_lock_time_cg (
    .clk_i        (sclk),
    .enable_i     (lock_time_write | ~rst_n),
    .test_enable_i(scan_en),
    .clk_o        (lock_time_clk)
  );

  always_ff @(posedge lock_time_clk) begin
    if (!rst_n) begin
      lock_time_q <= LOCK_TIME_RESET;
    end else begin
      lock_time_q <= reg_wdata[23:0];
    end
  end

  for (genvar p = 1; p < 8; p++) begin : g_rot
    logic        c_write;
    logic        d_write;
    logic        c_clk;
    logic        d_clk;
    logic [17:0] c_q;
    logic [17:0] d_q;

    assign c_write = reg_write & (reg_addr == 6'(16 + 2 * p));
    assign d_write = reg_write & (reg_addr == 6'(17 + 2 * p));

    bgcal_clock_gate u_c_cg (
      .clk_i        (sclk),
      .enable_i     (c_write | ~rst_n),
      .test_enable_i(scan_en),
      .clk_o        (c_clk)
    );

    always_ff @(posedge c_clk) begin
      if (!rst_n) begin
        c_q <= ROT_ONE;
      end else begin
        c_q <= reg_wdata[17:0];
      end
    end

    bgcal_clock_gate u_d_cg (
      .clk_i        (sclk),
      .enable_i     (d_write | ~rst_n),
      .test_enable_i(scan_en),
      .clk_o        (d_clk)
    );

    always_ff @(posedge d_clk) begin
      if (!rst_n) begin
        d_q <= '0;
      end else begin
        d_q <= reg_wdata[17:0];
      end
    end

    assign rot_c[p] = c_q;
    assign rot_d[p] = d_q;
  end

  // read back one register
  always_comb begin
    read_value = '0;
    case (reg_addr)
      FREQ: read_value = facc_q;
      AMP: read_value = aacc_q;
      INIT: read_value = 32'(init_q);
      GAIN: read_value = gain_q;
      LOCK: read_value = lock_cfg_q;
      LOCK_TIME: read_value = {8'h00, lock_time_q};
      STATUS: read_value = {7'h00, count_q, 4'h0, polarity_q, run_q, narrow_q, lock_q};
      ERROR: read_value = {8'h00, avg_q};
      STATE_X1: read_value = 32'(x1);
      STATE_X2: read_value = 32'(x2);
      WORD_F: read_value = 32'(wf);
      WORD_A: read_value = {14'h0000, wa};
      default: begin
        if (reg_addr[5:4] == 2'b01) begin
          read_value = reg_addr[0] ? 32'($signed(rot_d[reg_addr[3:1]])) : 32'($signed(rot_c[reg_addr[3:1]]));
        end
      end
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
  assign lock = lock_q;

endmodule
