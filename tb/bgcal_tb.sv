// Bluefin-BGCAL testbench

`timescale 1ns/1ps

module bgcal_tb;

  import bgcal_pkg::*;
  import bgcal_tb_pkg::*;

  localparam int LATENCY = 16;
  localparam int HISTORY = 1024;
  localparam int RESET_GRACE = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_SLACK = 40;

  // run settings
  string test_name = "";
  string run_list[$];
  string current_run = "";
  string case_folder = "tests/cases";
  real sclk_period = 1.0;
  real cclk_period = 2.5;
  real cclk_start = 0.37;
  real cclk_stretch = 0.0;
  real cclk_half = 1.25;
  int unsigned seed = 1;
  int watchdog_cycles = 0;

  // ports
  logic                 sclk = 1'b0;
  logic                 cclk = 1'b0;
  logic                 srst_n = 1'b0;
  logic                 crst_n = 1'b0;
  logic                 adc_valid = 1'b0;
  logic [LANES*XW-1:0]  adc_data = '0;
  logic                 dfe_valid;
  logic [LANES*YW-1:0]  dfe_data;
  logic                 cfg_in_valid;
  logic [31:0]          cfg_in_data;
  logic                 cfg_in_ready;
  logic                 cfg_out_valid;
  logic [31:0]          cfg_out_data;
  logic                 cfg_out_ready;
  logic                 scan_en = 1'b0;
  logic                 scan_mode = 1'b0;
  logic [CHAINS-1:0]    scan_in = '0;
  logic [CHAINS-1:0]    scan_out;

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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bgcal_tb_cfg cfg (
    .cclk          (cclk),
    .crst_n        (crst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready)
  );

  int errors = 0;
  int sclk_edge = 0;

  // state shared by the monitors and the runs
  bit run_names[string] = '{"workload": 1, "correct": 1, "gaps": 1, "saturate": 1, "srst": 1, "crst": 1,
                            "regmap": 1, "packet": 1, "table": 1, "adapt": 1, "skew": 1, "tone": 1,
                            "crst_ready": 1, "crst_stale": 1, "srst_packet": 1, "edge_grant": 1,
                            "srst_read": 1, "vote": 1, "counters": 1};
  localparam int WATCH_LOW = 9;
  localparam int WATCH_HIGH = 63;
  bit update_watch = 1'b0;
  int watch_level[LANES];
  bit watch_primed[LANES];
  int watch_changes = 0;
  int watch_misses[WATCH_HIGH+1];
  bit case_quiet = 1'b0;
  int adapt_best_landing = -1;
  int gap_schedule[5] = '{16, 128, 230, 250, 64};

  event run_start;
  event run_end;

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", sclk_edge, message);
  endfunction

  always @(posedge sclk) sclk_edge <= sclk_edge + 1;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  typedef enum int {STIM_IDLE, STIM_RANDOM, STIM_TONE, STIM_HOLD, STIM_CASE} stim_t;

  stim_t stim_kind = STIM_IDLE;
  int unsigned stim_state = 32'h0BAD_5EED;
  int gap_per_256 = 0;
  int random_span = 4096;
  int extreme_per_256 = 0;
  real tone_amplitude = 1500.0;
  real tone_frequency = 0.0371;
  real tone_phase = 0.0;
  real tone_dc = 0.0;
  real tone_square = 0.0;
  real tone_cube = 0.0;
  real tone_noise = 0.0;
  real lane_skew[LANES];
  real lane_gain[LANES];
  real lane_offset[LANES];
  longint tone_index = 0;
  bit hold_valid = 1'b0;
  int hold_sample[LANES];
  bit probe_request = 1'b0;
  bit force_invalid = 1'b0;
  int probe_edge = 0;

  // history by sampling edge
  bit in_valid[HISTORY];
  int in_sample[HISTORY][LANES];
  int valid_vectors = 0;

  // vectors from a case file
  logic [LANES*XW:0] case_input[];
  logic [LANES*YW:0] case_output[];
  int case_length = 0;
  int case_index = 0;
  int case_start_edge = -1;
  int case_begin_edge = 0;
  int case_first_mismatch = -1;
  int case_cycles_compared = 0;

  function automatic int clip12(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 2047) return 2047;
    if (rounded < -2048) return -2048;
    return rounded;
  endfunction

  // lanes other than lane 0 can carry a fixed level or random signs instead of the tone
  typedef enum int {LANE_TONE, LANE_SIGNS, LANE_LEVEL} lane_source_t;
  lane_source_t lane_source[LANES];
  int lane_level[LANES];

  function automatic int tone_sample(int lane);
    real t;
    real u;
    real v;
    if (lane_source[lane] == LANE_LEVEL) return lane_level[lane];
    if (lane_source[lane] == LANE_SIGNS) return (next_random(stim_state) & 1) ? lane_level[lane] : -lane_level[lane];
    t = 8.0 * tone_index + lane + lane_skew[lane];
    u = tone_amplitude * $sin(6.283185307179586 * tone_frequency * t + tone_phase) / 2048.0;
    v = u + tone_square * u * u + tone_cube * u * u * u;
    v = lane_gain[lane] * v * 2048.0 + lane_offset[lane] + tone_dc;
    if (tone_noise > 0.0) v += tone_noise * ((real'(next_random(stim_state) % 2001) - 1000.0) / 1000.0);
    return clip12(v);
  endfunction

  function automatic int random_sample();
    int value;
    if (extreme_per_256 > 0 && (next_random(stim_state) % 256) < extreme_per_256) begin
      case (next_random(stim_state) % 4)
        0: return -2048;
        1: return 2047;
        2: return -2047;
        default: return (next_random(stim_state) % 2) ? 2046 : -2046;
      endcase
    end
    value = int'(next_random(stim_state) % random_span) - random_span / 2;
    return clip12(real'(value));
  endfunction

  always @(negedge sclk) begin
    int next_edge;
    int slot;
    bit valid;
    int sample[LANES];
    next_edge = sclk_edge + 1;
    slot = next_edge % HISTORY;
    valid = 1'b0;
    foreach (sample[lane]) sample[lane] = int'(next_random(stim_state) % 4096) - 2048;

    case (stim_kind)
      STIM_RANDOM: begin
        valid = (next_random(stim_state) % 256) >= gap_per_256;
        foreach (sample[lane]) sample[lane] = random_sample();
      end
      STIM_TONE: begin
        valid = (next_random(stim_state) % 256) >= gap_per_256 && !force_invalid;
        foreach (sample[lane]) sample[lane] = tone_sample(lane);
        tone_index++;
      end
      STIM_HOLD: begin
        valid = hold_valid;
        if (hold_valid) sample = hold_sample;
        if (probe_request) begin
          valid = 1'b1;
          foreach (sample[lane]) sample[lane] = ((lane % 2) ? -1 : 1) * (150 * lane + 101);
          probe_edge = next_edge;
          probe_request = 1'b0;
        end
      end
      STIM_CASE: begin
        foreach (sample[lane]) sample[lane] = 0;
        if (case_index < case_length && next_edge >= case_begin_edge) begin
          if (case_index == 0) case_start_edge = next_edge;
          valid = case_input[case_index][LANES*XW];
          foreach (sample[lane]) sample[lane] = sext(case_input[case_index][lane*XW +: XW], XW);
          case_index++;
        end
      end
      default: ;
    endcase

    adc_valid = valid;
    foreach (sample[lane]) adc_data[lane*XW +: XW] = sample[lane][XW-1:0];
    in_valid[slot] = valid;
    in_sample[slot] = sample;
    if (valid) valid_vectors++;
  end

  // ---------------------------------------------------------------------------
  // Shadow of the configuration
  // ---------------------------------------------------------------------------

  lane_coef_t shadow_coef[LANES];
  int shadow_table[LANES][1024];
  logic [31:0] shadow_acc[LANES][1024];
  logic [31:0] shadow_reg[LANES][13];

  function automatic logic [31:0] lane_reset_value(int index);
    case (11'h400 + index)
      LANE_GAIN_ACC: return 32'h4000_0000;
      LANE_STEP_A, LANE_STEP_B: return 32'h1F1F_1F1F;
      LANE_STEP_C: return 32'h0000_001F;
      LANE_STATUS: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] lane_write_mask(logic [10:0] address);
    case (address)
      LANE_OFFSET_ACC, LANE_GAIN_ACC, LANE_C2_ACC: return 32'hFFFF_FFFF;
      LANE_C3_ACC: return (CORR_ORDER >= 3) ? 32'hFFFF_FFFF : 32'h0;
      LANE_C4_ACC: return (CORR_ORDER >= 4) ? 32'hFFFF_FFFF : 32'h0;
      LANE_TAU: return 32'h0000_FFFF;
      LANE_STEP_A, LANE_STEP_B: return 32'h1F1F_1F1F;
      LANE_STEP_C: return 32'h0000_071F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      shadow_coef[lane] = reset_coef();
      for (int entry = 0; entry < 1024; entry++) begin
        shadow_table[lane][entry] = 0;
        shadow_acc[lane][entry] = '0;
      end
      for (int index = 0; index < 13; index++) shadow_reg[lane][index] = lane_reset_value(index);
    end
  endfunction

  function automatic void shadow_write(int lane, logic [10:0] address, logic [31:0] data);
    logic [31:0] value;
    if (address < 11'h400) begin
      shadow_acc[lane][address] = data;
      shadow_table[lane][address] = sext(data[31:16], 16);
      return;
    end
    if (address > LANE_LAST_REG) return;
    value = data & lane_write_mask(address);
    if (lane_write_mask(address) == 32'h0) return;
    shadow_reg[lane][address - 11'h400] = value;
    case (address)
      LANE_OFFSET_ACC: shadow_coef[lane].offset = sext(value[31:16], 16);
      LANE_GAIN_ACC: shadow_coef[lane].gain = sext(value[31:16], 16);
      LANE_C2_ACC: shadow_coef[lane].c2 = sext(value[31:16], 16);
      LANE_C3_ACC: shadow_coef[lane].c3 = sext(value[31:16], 16);
      LANE_C4_ACC: shadow_coef[lane].c4 = sext(value[31:16], 16);
      LANE_TAU: shadow_coef[lane].tau = sext(value[15:0], 16);
      default: ;
    endcase
  endfunction

  // expected word of one lane for the vector sampled on an edge
  function automatic int expected_word(int edge_number, int lane);
    int slot;
    int x;
    int xp;
    int xn;
    int base;
    slot = edge_number % HISTORY;
    x = in_sample[slot][lane];
    if (lane == 0) xp = in_valid[(edge_number - 1) % HISTORY] ? in_sample[(edge_number - 1) % HISTORY][LANES-1] : x;
    else xp = in_sample[slot][lane-1];
    if (lane == LANES - 1) xn = in_valid[(edge_number + 1) % HISTORY] ? in_sample[(edge_number + 1) % HISTORY][0] : x;
    else xn = in_sample[slot][lane+1];
    base = (slope_sign_of(xp, xn) << 9) | (segment_of(x) << 2);
    return correct(x, xp, xn, shadow_coef[lane], shadow_table[lane][base], shadow_table[lane][base+1],
                   shadow_table[lane][base+2], shadow_table[lane][base+3]);
  endfunction

  // ---------------------------------------------------------------------------
  // Output scoreboard
  // ---------------------------------------------------------------------------

  // Exact checks: dfe_valid against adc_valid 16 edges earlier, zero data while
  // invalid, and in SB_EXACT every word against the bench's own correction with
  // the configured coefficients. Bounds: the few edges after srst_n falls, and
  // the end of the table clear, which the specification gives only roughly.
  typedef enum int {SB_OFF, SB_VALID, SB_EXACT, SB_CASE} sb_mode_t;
  typedef enum int {PHASE_STARTUP, PHASE_RESET, PHASE_CLEAR, PHASE_RUN} sb_phase_t;

  sb_mode_t sb_mode = SB_OFF;
  sb_phase_t sb_phase = PHASE_STARTUP;
  int sb_exact_from = 0;
  int reset_fall_edge = 0;
  int reset_rise_edge = 0;
  int accept_from_edge = 0;
  int first_valid_edge = -1;
  int valid_fall_edge = -1;
  int outputs_checked = 0;
  int words_compared = 0;
  int mismatches = 0;
  int max_mismatch_reports = 12;
  int output_valid_count = 0;

  always @(negedge sclk) begin
    int edge_number;
    int source;
    logic [LANES*YW-1:0] data;
    bit expected_valid;
    edge_number = sclk_edge;
    source = edge_number - LATENCY;
    data = dfe_data;
    if (dfe_valid === 1'b1) output_valid_count++;

    case (sb_phase)
      PHASE_RESET: begin
        if (dfe_valid !== 1'b1 && valid_fall_edge < 0) valid_fall_edge = edge_number;
        if (edge_number > reset_fall_edge + RESET_GRACE && (dfe_valid !== 1'b0 || data !== '0))
          fail($sformatf("output not idle %0d edges into srst_n", edge_number - reset_fall_edge));
      end
      PHASE_CLEAR: begin
        if (dfe_valid === 1'b1) begin
          sb_phase = PHASE_RUN;
          first_valid_edge = edge_number;
          $display("  first valid output %0d edges after srst_n rose", edge_number - reset_rise_edge);
        end else if (dfe_valid !== 1'b0 || data !== '0) begin
          fail("output not idle during the table clear");
        end
      end
      default: ;
    endcase

    if (sb_mode == SB_CASE && case_start_edge >= 0 && edge_number >= case_start_edge
        && edge_number - case_start_edge < case_length) begin
      compare_case(edge_number - case_start_edge, dfe_valid, data);
    end else if (sb_phase == PHASE_RUN && sb_mode != SB_OFF) begin
      outputs_checked++;
      expected_valid = source >= accept_from_edge && in_valid[source % HISTORY];
      if (dfe_valid !== expected_valid) begin
        fail($sformatf("dfe_valid %b, expected %b from the vector of edge %0d", dfe_valid, expected_valid, source));
      end else if (!expected_valid && data !== '0) begin
        fail($sformatf("dfe_data %h while dfe_valid is low", data));
      end else if (expected_valid && $isunknown(data)) begin
        for (int lane = 0; lane < LANES; lane++)
          if ($isunknown(data[lane*YW +: YW]))
            fail($sformatf("lane %0d word of edge %0d unknown (x %0d, previous %0d, next %0d)", lane, source,
                           in_sample[source % HISTORY][lane], in_sample[(source - 1) % HISTORY][lane],
                           in_sample[(source + 1) % HISTORY][lane]));
      end else if (expected_valid && sb_mode == SB_EXACT && source >= sb_exact_from) begin
        compare_vector(source, data);
      end
      if (expected_valid && update_watch) watch_updates(source, data);
    end
  end

  // Update latency at the ports. Lanes 1 to 7 carry samples of random sign and
  // large size, so that every update's error sign is the opposite of its
  // sample's sign, and only the offset adapts, so that y - 4x shows the offset
  // seen by each sample. The distance D from a granted sample to the first
  // sample that shows its update is the one for which every observed change
  // agrees with the sign of the sample D edges before it.

  function automatic void watch_reset();
    watch_changes = 0;
    foreach (watch_misses[distance]) watch_misses[distance] = 0;
    foreach (watch_primed[lane]) watch_primed[lane] = 1'b0;
  endfunction

  function automatic void watch_updates(int source, logic [LANES*YW-1:0] data);
    int level;
    int direction;
    int earlier;
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_source[lane] != LANE_SIGNS) continue;
      level = sext(data[lane*YW +: YW], YW) - 4 * in_sample[source % HISTORY][lane];
      if (watch_primed[lane] && level != watch_level[lane]) begin
        direction = (level > watch_level[lane]) ? 1 : -1;
        watch_changes++;
        for (int distance = WATCH_LOW; distance <= WATCH_HIGH; distance++) begin
          earlier = (source - distance) % HISTORY;
          if (!in_valid[earlier] || (in_sample[earlier][lane] > 0 ? -1 : 1) != direction) watch_misses[distance]++;
        end
      end
      watch_level[lane] = level;
      watch_primed[lane] = 1'b1;
    end
  endfunction

  function automatic void report_mismatch(int source, int lane, int got, int expected);
    mismatches++;
    if (mismatches <= max_mismatch_reports)
      fail($sformatf("lane %0d word of edge %0d: got %0d, expected %0d (x %0d)", lane, source, got, expected,
                     in_sample[source % HISTORY][lane]));
    else errors++;
  endfunction

  function automatic void compare_vector(int source, logic [LANES*YW-1:0] data);
    int got;
    int expected;
    for (int lane = 0; lane < LANES; lane++) begin
      got = sext(data[lane*YW +: YW], YW);
      expected = expected_word(source, lane);
      words_compared++;
      if (got != expected) report_mismatch(source, lane, got, expected);
    end
  endfunction

  // one cycle record of a case: valid and every word, zero data included
  function automatic void compare_case(int index, logic valid, logic [LANES*YW-1:0] data);
    logic expected_valid;
    logic [LANES*YW-1:0] expected;
    expected_valid = case_output[index][LANES*YW];
    expected = case_output[index][LANES*YW-1:0];
    case_cycles_compared++;
    if (valid === expected_valid && data === expected) return;
    if (case_first_mismatch < 0) case_first_mismatch = index;
    if (case_quiet) return;
    mismatches++;
    if (mismatches > max_mismatch_reports) begin
      errors++;
      return;
    end
    if (valid !== expected_valid) begin
      fail($sformatf("case cycle %0d: dfe_valid %b, expected %b", index, valid, expected_valid));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (data[lane*YW +: YW] !== expected[lane*YW +: YW])
        fail($sformatf("case cycle %0d lane %0d: got %0d, expected %0d", index, lane,
                       sext(data[lane*YW +: YW], YW), sext(expected[lane*YW +: YW], YW)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic assert_sample_reset();
    #(sclk_period * 0.31);
    srst_n = 1'b0;
    reset_fall_edge = sclk_edge;
    valid_fall_edge = -1;
    if (sb_phase != PHASE_STARTUP) sb_phase = PHASE_RESET;
    shadow_reset();
  endtask

  task automatic release_sample_reset();
    #(sclk_period * 0.43);
    srst_n = 1'b1;
    reset_rise_edge = sclk_edge;
    accept_from_edge = sclk_edge + 3;
    first_valid_edge = -1;
    sb_phase = PHASE_CLEAR;
  endtask

  task automatic pulse_sample_reset(input int cycles);
    assert_sample_reset();
    repeat (cycles) @(negedge sclk);
    release_sample_reset();
  endtask

  task automatic pulse_config_reset(input int cycles);
    #(cclk_period * 0.29);
    crst_n = 1'b0;
    repeat (cycles) @(negedge cclk);
    #(cclk_period * 0.17);
    crst_n = 1'b1;
  endtask

  // wait for the sample side to come ready after srst_n
  task automatic wait_ready(output int cycles);
    int start;
    start = reset_rise_edge;
    cycles = -1;
    while (cfg_in_ready !== 1'b1) begin
      @(negedge sclk);
      if (sclk_edge - start > 2000) begin
        fail("cfg_in_ready did not rise after reset");
        return;
      end
    end
    cycles = sclk_edge - start;
  endtask

  // ---------------------------------------------------------------------------
  // Configuration helpers
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] lane_status_expected(logic [3:0] opcode, logic [3:0] target, logic [10:0] address);
    if (opcode != OP_WRITE && opcode != OP_READ) return STATUS_BAD;
    if (target == TARGET_ALL) return (opcode == OP_WRITE && address <= LANE_LAST_REG) ? STATUS_OK : STATUS_BAD;
    if (target < 8) return (address <= LANE_LAST_REG) ? STATUS_OK : STATUS_BAD;
    return STATUS_BAD;
  endfunction

  // lane write that keeps the shadow in step
  // Exact comparison pauses while a coefficient write is under way, because the
  // write lands in the lane some cycles before its response comes back.
  task automatic lane_write(input int target, input logic [10:0] address, input logic [31:0] data);
    logic [3:0] expected;
    bit paused;
    expected = lane_status_expected(OP_WRITE, 4'(target), address);
    paused = sb_mode == SB_EXACT && address <= LANE_TAU;
    if (paused) sb_mode = SB_VALID;
    cfg.write(4'(target), address, data, expected);
    if (expected == STATUS_OK) begin
      if (target == TARGET_ALL) begin
        for (int lane = 0; lane < LANES; lane++) shadow_write(lane, address, data);
      end else begin
        shadow_write(target, address, data);
      end
    end
    if (paused) settle_exact();
  endtask

  // lane read checked against the shadow
  task automatic lane_check(input int lane, input logic [10:0] address);
    logic [31:0] expected;
    if (address < 11'h400) expected = shadow_acc[lane][address];
    else expected = shadow_reg[lane][address - 11'h400];
    cfg.expect_read(4'(lane), address, expected);
  endtask

  task automatic top_write(input logic [10:0] address, input logic [31:0] data);
    cfg.write(TARGET_TOP, address, data, STATUS_OK);
  endtask

  function automatic logic [31:0] accumulator_of(int coefficient);
    return {16'(coefficient), 16'h0};
  endfunction

  // random per-phase coefficients and table entries
  task automatic load_random_coefficients(input int entries, input int scale);
    int lane;
    int address;
    int value;
    for (lane = 0; lane < LANES; lane++) begin
      lane_write(lane, LANE_OFFSET_ACC, accumulator_of(random_signed(2000 * scale)) | 32'(next_random(stim_state) & 16'hFFFF));
      lane_write(lane, LANE_GAIN_ACC, accumulator_of(16384 + random_signed(1500 * scale)));
      lane_write(lane, LANE_C2_ACC, accumulator_of(random_signed(3000 * scale)));
      lane_write(lane, LANE_C3_ACC, accumulator_of(random_signed(3000 * scale)));
      lane_write(lane, LANE_C4_ACC, accumulator_of(random_signed(3000 * scale)));
      lane_write(lane, LANE_TAU, 32'(random_signed(3000 * scale)) & 32'hFFFF);
      for (int entry = 0; entry < entries; entry++) begin
        address = int'(next_random(stim_state) % 1024);
        case (address % 4)
          0: value = random_signed(600 * scale);
          1: value = random_signed(2000 * scale);
          default: value = random_signed(6000 * scale);
        endcase
        lane_write(lane, 11'(address), accumulator_of(value) | 32'(next_random(stim_state) & 16'hFFFF));
      end
    end
  endtask

  function automatic int random_signed(int span);
    if (span <= 0) return 0;
    if (span > 32767) span = 32767;
    return int'(next_random(stim_state) % (2 * span + 1)) - span;
  endfunction

  // start exact comparison once the last write has certainly landed
  task automatic settle_exact();
    repeat (4) @(negedge sclk);
    sb_exact_from = sclk_edge + 1;
    sb_mode = SB_EXACT;
  endtask

  // ---------------------------------------------------------------------------
  // Cases from the reference model
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [3:0] target;
    logic [10:0] address;
    logic [31:0] data;
  } access_t;

  logic [255:0] case_memory[0:8191];
  access_t case_writes[$];
  access_t case_reads[$];
  access_t case_starts[$];

  function automatic access_t access_of(logic [255:0] record);
    access_t access;
    access.target = record[251:248];
    access.address = record[246:236];
    access.data = record[31:0];
    return access;
  endfunction

  task automatic load_case(input string name);
    int cycles;
    logic [255:0] record;
    case_writes.delete();
    case_reads.delete();
    case_starts.delete();
    foreach (case_memory[index]) case_memory[index] = '0;
    $readmemh({case_folder, "/", name, ".hex"}, case_memory);
    cycles = 0;
    foreach (case_memory[index]) if (case_memory[index][255:252] == 4'd2) cycles++;
    case_input = new[cycles];
    case_output = new[cycles];
    cycles = 0;
    foreach (case_memory[index]) begin
      record = case_memory[index];
      case (record[255:252])
        4'd0: ;
        4'd1: case_writes.push_back(access_of(record));
        4'd3: case_reads.push_back(access_of(record));
        4'd4: case_starts.push_back(access_of(record));
        4'd2: begin
          if (record[31:0] != 32'(cycles)) fail($sformatf("case %s: cycle record %0d numbered %0d", name, cycles, record[31:0]));
          case_input[cycles] = {record[248], record[247:152]};
          case_output[cycles] = {record[148], record[147:36]};
          cycles++;
        end
        default: fail($sformatf("case %s: record %0d of unknown kind %0d", name, index, record[255:252]));
      endcase
    end
    case_length = cycles;
    if (cycles == 0) fail($sformatf("case %s has no cycle records", name));
    $display("  case %s: %0d writes, %0d cycles, %0d reads", name, case_writes.size(), cycles, case_reads.size());
  endtask

  task automatic apply_access_write(input access_t access);
    cfg.write(access.target, access.address, access.data, STATUS_OK);
    if (access.target == TARGET_ALL) begin
      for (int lane = 0; lane < LANES; lane++) shadow_write(lane, access.address, access.data);
    end else if (access.target < 8) begin
      shadow_write(access.target, access.address, access.data);
    end
  endtask

  task automatic check_case_reads();
    foreach (case_reads[index]) cfg.expect_read(case_reads[index].target, case_reads[index].address, case_reads[index].data);
  endtask

  // hold adc_valid low and adc_data at zero until a chosen edge
  task automatic hold_case();
    case_index = 0;
    case_start_edge = -1;
    case_first_mismatch = -1;
    case_begin_edge = 32'h7FFF_FFFF;
    stim_kind = STIM_CASE;
    sb_mode = SB_CASE;
  endtask

  task automatic wait_case_end(input bit stop_on_mismatch);
    while (case_start_edge < 0 || sclk_edge < case_start_edge + case_length + 1) begin
      @(negedge sclk);
      if (stop_on_mismatch && case_first_mismatch >= 0) break;
    end
    stim_kind = STIM_HOLD;
    hold_valid = 1'b0;
    sb_mode = SB_VALID;
  endtask

  // a case whose writes may land at any time before cycle 0
  task automatic run_case(input string name);
    load_case(name);
    if (case_length == 0) return;
    hold_case();
    foreach (case_writes[index]) apply_access_write(case_writes[index]);
    if (case_starts.size() != 0) fail($sformatf("case %s needs its start write aligned", name));
    run_cycles(24);
    case_begin_edge = sclk_edge + 2;
    wait_case_end(1'b0);
    $display("  case %s: %0d cycles compared", name, case_length);
    check_case_reads();
  endtask

  // The landing edge of a start write cannot be seen at the ports, so each
  // landing edge from the acceptance of its data word up to its response is
  // tried in turn, from a fresh reset and at the same phase of the two clocks.
  // The case passes when one landing edge reproduces every cycle record.
  task automatic run_case_aligned(input string name, input int offset_low, input int offset_high);
    logic [31:0] words[$];
    logic [31:0] first;
    logic [31:0] second;
    bit accepted;
    bit got;
    int accept_edge;
    int response_edge;
    int residue;
    int found;
    int best_offset;
    int best_prefix;
    int cycles;
    if ($value$plusargs("landing=%d", found)) begin
      offset_low = found;
      offset_high = found;
    end
    load_case(name);
    if (case_length == 0) return;
    if (case_starts.size() != 1) begin
      fail($sformatf("case %s has %0d start writes", name, case_starts.size()));
      return;
    end
    found = -1;
    best_offset = -1;
    best_prefix = -1;
    residue = -1;
    for (int offset = offset_low; offset <= offset_high && found < 0; offset++) begin
      if (offset > offset_low) begin
        pulse_sample_reset(8);
        wait_ready(cycles);
        run_cycles(LATENCY + 8);
      end
      hold_case();
      foreach (case_writes[index]) apply_access_write(case_writes[index]);
      run_cycles(24);
      do @(negedge cclk); while (residue >= 0 && sclk_edge % 5 != residue);
      residue = sclk_edge % 5;
      words = '{header(OP_WRITE, case_starts[0].target, case_starts[0].address), case_starts[0].data};
      accept_edge = -1;
      fork
        cfg.send(words, 100, accepted);
        begin
          @(posedge cclk iff (cfg_in_valid && cfg_in_ready && cfg_in_data == case_starts[0].data));
          accept_edge = sclk_edge;
          case_begin_edge = accept_edge + offset;
        end
      join
      cfg.receive(2000, first, got);
      response_edge = sclk_edge;
      cfg.receive(100, second, got);
      if (!got || first[23:20] != STATUS_OK) fail("start write not answered with status 0");
      if (offset == offset_low) begin
        if (response_edge - accept_edge < offset_high) offset_high = response_edge - accept_edge;
        $display("  start write answered %0d edges after its data word", response_edge - accept_edge);
      end
      case_quiet = offset_low != offset_high;
      wait_case_end(case_quiet);
      case_quiet = 1'b0;
      if (case_first_mismatch < 0) begin
        found = offset;
      end else if (case_first_mismatch > best_prefix) begin
        best_prefix = case_first_mismatch;
        best_offset = offset;
      end
    end
    if (found >= 0) begin
      $display("  case %s: %0d cycles match with the start write landing %0d edges after acceptance", name, case_length,
               found);
      check_case_reads();
      return;
    end
    adapt_best_landing = best_offset;
    fail($sformatf("case %s: no landing edge reproduces it; best %0d matching cycles with the landing %0d edges after acceptance",
                   name, best_prefix, best_offset));
    if (best_offset < 0 || offset_low != offset_high) return;
    check_case_reads_bounded();
  endtask

  // Reads after a case that could not be reproduced exactly: counters must
  // match, and each accumulator's coefficient must lie within eight of its
  // largest steps of the model's.
  task automatic check_case_reads_bounded();
    logic [31:0] data;
    int got;
    int expected;
    int tolerance;
    foreach (case_reads[index]) begin
      cfg.read(case_reads[index].target, case_reads[index].address, data, STATUS_OK);
      if (case_reads[index].target < 8 && case_reads[index].address <= LANE_C4_ACC) begin
        got = sext(data[31:16], 16);
        expected = sext(case_reads[index].data[31:16], 16);
        tolerance = (case_reads[index].address <= LANE_GAIN_ACC) ? 256 : 128;
        if (got - expected > tolerance || expected - got > tolerance)
          fail($sformatf("read %0h:%03h coefficient %0d, model %0d", case_reads[index].target,
                         case_reads[index].address, got, expected));
      end else if (data !== case_reads[index].data) begin
        fail($sformatf("read %0h:%03h gave %08h, model %08h", case_reads[index].target, case_reads[index].address, data,
                       case_reads[index].data));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tone-replica loop set-up
  // ---------------------------------------------------------------------------

  localparam real PI = 3.141592653589793;

  localparam logic [10:0] TONE_FREQ = 11'h010;
  localparam logic [10:0] TONE_AMP = 11'h011;
  localparam logic [10:0] TONE_INIT = 11'h012;
  localparam logic [10:0] TONE_GAIN = 11'h013;
  localparam logic [10:0] TONE_LOCK = 11'h014;
  localparam logic [10:0] TONE_LOCK_TIME = 11'h015;
  localparam logic [10:0] TONE_STATUS = 11'h016;
  localparam logic [10:0] TONE_ERROR = 11'h017;
  localparam logic [10:0] TONE_X1 = 11'h018;
  localparam logic [10:0] TONE_X2 = 11'h019;
  localparam logic [10:0] TONE_WF = 11'h01A;
  localparam logic [10:0] TONE_WA = 11'h01B;
  localparam logic [10:0] TONE_ROT = 11'h020;
  localparam logic [10:0] SKEW_WINDOW = 11'h040;
  localparam logic [10:0] SKEW_THRESH = 11'h041;
  localparam logic [10:0] SKEW_WINDOWS = 11'h042;
  localparam logic [10:0] SKEW_LAST = 11'h043;

  localparam logic [31:0] CTRL_WINDOW = 32'h1;
  localparam logic [31:0] CTRL_ADAPT = 32'h2;
  localparam logic [31:0] CTRL_SKEW = 32'h4;
  localparam logic [31:0] CTRL_RUN = 32'h8;

  typedef struct {
    logic [31:0] freq_word;
    logic [31:0] init;
    logic [31:0] gain;
    logic [31:0] c[LANES];
    logic [31:0] d[LANES];
    int sigma;
    real w_f;
  } tone_setup_t;

  function automatic int round_clamp(real value, int low, int high);
    real rounded;
    rounded = (value >= 0.0) ? $floor(value + 0.5) : -$floor(-value + 0.5);
    if (rounded < low) return low;
    if (rounded > high) return high;
    return int'(rounded);
  endfunction

  function automatic real log2_of(real value);
    return $ln(value) / $ln(2.0);
  endfunction

  // frequency word, initial state, loop gains and rotation constants, after the
  // specification's Setting up a tone, Rotation constants and Loop gains
  function automatic tone_setup_t tone_configuration(real frequency_ghz, int period, real amplitude, int bandwidth);
    tone_setup_t setup;
    real theta;
    real turns;
    real step;
    real theta0;
    real half_tan;
    real g0;
    real loop;
    real phase;
    int kp;
    int ki;
    int kap;
    int kai;
    longint word;
    theta = 2.0 * PI * frequency_ghz / 8.0;
    turns = 8.0 * period * theta / (2.0 * PI);
    step = 2.0 * PI * (turns - $floor(turns));
    setup.sigma = (step < PI) ? 1 : -1;
    setup.w_f = $cos(step);
    theta0 = (setup.sigma > 0) ? step : 2.0 * PI - step;
    word = longint'($floor(setup.w_f * 2147483648.0 + 0.5));
    if (word > 64'sd2147483647) word = 64'sd2147483647;
    setup.freq_word = word[31:0];
    setup.init = 32'(round_clamp(amplitude * 65536.0, 1, 524287));
    half_tan = $tan(theta0 / 2.0);
    g0 = 1.0 / half_tan;
    loop = amplitude * amplitude;
    phase = loop * g0 / $sin(theta0);
    kp = round_clamp(log2_of(phase) + 4 - bandwidth, 0, 30);
    ki = round_clamp(log2_of(phase) - 2 - (2 * bandwidth - 1), 0, 30);
    kap = round_clamp(log2_of(loop) + 4 - bandwidth, 0, 30);
    kai = round_clamp(log2_of(loop) - 2 - (2 * bandwidth - 1), 0, 30);
    setup.gain = 32'(kp) | (32'(ki) << 8) | (32'(kap) << 16) | (32'(kai) << 24) | (32'd3 << 29);
    for (int lane = 0; lane < LANES; lane++) begin
      setup.c[lane] = 32'(round_clamp($cos(lane * theta) * 32768.0, -131072, 131071)) & 32'h3FFFF;
      setup.d[lane] = 32'(round_clamp(-setup.sigma * $sin(lane * theta) * half_tan * 32768.0, -131072, 131071)) & 32'h3FFFF;
    end
    return setup;
  endfunction

  // constants for phases 1 to 7 from the loop's own frequency word, the
  // whole turns of the step angle taken from the nominal frequency
  function automatic tone_setup_t refined_configuration(real frequency_ghz, int period, logic [31:0] freq_word);
    tone_setup_t setup;
    real theta;
    real turns;
    real theta0;
    real step;
    real half_tan;
    setup = tone_configuration(frequency_ghz, period, 0.8, -4);
    theta = 2.0 * PI * frequency_ghz / 8.0;
    turns = $floor(8.0 * period * theta / (2.0 * PI));
    setup.w_f = real'(signed'(freq_word)) / 2147483648.0;
    theta0 = $acos(setup.w_f);
    step = (setup.sigma > 0) ? theta0 : 2.0 * PI - theta0;
    theta = (2.0 * PI * turns + step) / (8.0 * period);
    half_tan = $tan(theta0 / 2.0);
    for (int lane = 0; lane < LANES; lane++) begin
      setup.c[lane] = 32'(round_clamp($cos(lane * theta) * 32768.0, -131072, 131071)) & 32'h3FFFF;
      setup.d[lane] = 32'(round_clamp(-setup.sigma * $sin(lane * theta) * half_tan * 32768.0, -131072, 131071)) & 32'h3FFFF;
    end
    return setup;
  endfunction

  // stop the loop, load a tone and start it with the given control bits
  task automatic start_tone(input real frequency_ghz, input int period, input real amplitude, input logic [31:0] control,
                            input real init_scale = 1.0);
    tone_setup_t setup;
    setup = tone_configuration(frequency_ghz, period, amplitude, -4);
    setup.init = 32'(round_clamp(init_scale * amplitude * 65536.0, -524288, 524287)) & 32'h000F_FFFF;
    $display("  tone %0.4f GHz, P %0d, sigma %0d, w_f %0.4f", frequency_ghz, period, setup.sigma, setup.w_f);
    top_write(TOP_CTRL, 32'h0);
    top_write(TOP_UPD_PERIOD, 32'(period));
    top_write(TONE_FREQ, setup.freq_word);
    top_write(TONE_AMP, 32'h0);
    top_write(TONE_INIT, setup.init);
    top_write(TONE_GAIN, setup.gain);
    top_write(TONE_LOCK_TIME, 32'h0006_0030);
    for (int lane = 1; lane < LANES; lane++) begin
      top_write(TONE_ROT + 11'(2 * lane), setup.c[lane]);
      top_write(TONE_ROT + 11'(2 * lane + 1), setup.d[lane]);
    end
    tone_frequency = frequency_ghz / 8.0;
    top_write(TOP_CTRL, control | CTRL_RUN);
  endtask

  // poll STATUS until the loop reports lock
  task automatic wait_lock(input int limit, output int cycles);
    logic [31:0] status;
    int start;
    start = sclk_edge;
    cycles = -1;
    forever begin
      cfg.read(TARGET_TOP, TOP_STATUS, status, STATUS_OK);
      if (status[0]) begin
        cycles = sclk_edge - start;
        $display("  tone loop locked within %0d cycles", cycles);
        return;
      end
      if (sclk_edge - start > limit) begin
        fail($sformatf("tone loop not locked after %0d cycles", limit));
        return;
      end
      run_cycles(200);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  int latency_measured = -1;
  int clear_measured = -1;

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(negedge sclk);
  endtask

  // reset both domains and wait for the table clear
  task automatic bring_up();
    int cycles;
    shadow_reset();
    stim_kind = STIM_RANDOM;
    gap_per_256 = 0;
    srst_n = 1'b0;
    crst_n = 1'b0;
    repeat (6) @(negedge cclk);
    #(cclk_period * 0.21);
    crst_n = 1'b1;
    @(negedge sclk);
    sb_mode = SB_VALID;
    release_sample_reset();
    cfg.checks_on = 1'b1;
    wait_ready(cycles);
    clear_measured = cycles;
    $display("  sample side ready %0d edges after srst_n rose", cycles);
    if (cycles >= 0 && (cycles < CLEAR_CYCLES || cycles > CLEAR_CYCLES + CLEAR_SLACK))
      fail($sformatf("sample side ready after %0d edges, expected %0d to %0d", cycles, CLEAR_CYCLES,
                     CLEAR_CYCLES + CLEAR_SLACK));
    run_cycles(LATENCY + 4);
    if (first_valid_edge < 0) fail("no valid output after the table clear");
    else if (first_valid_edge - reset_rise_edge < CLEAR_CYCLES)
      fail($sformatf("valid output %0d edges after srst_n rose, previous the clear can be done",
                     first_valid_edge - reset_rise_edge));
  endtask

  // time from an isolated vector to each lane's word, with reset coefficients
  task automatic measure_latency();
    int seen[LANES];
    int lane_latency[LANES];
    int got;
    stim_kind = STIM_HOLD;
    hold_valid = 1'b0;
    run_cycles(LATENCY + 8);
    foreach (seen[lane]) seen[lane] = 0;
    @(posedge sclk);
    probe_request = 1'b1;
    @(negedge sclk);
    for (int step = 0; step < LATENCY + 12; step++) begin
      @(negedge sclk);
      for (int lane = 0; lane < LANES; lane++) begin
        got = sext(dfe_data[lane*YW +: YW], YW);
        if (!seen[lane] && got != 0) begin
          seen[lane] = 1;
          lane_latency[lane] = sclk_edge - probe_edge;
          if (got != 4 * (((lane % 2) ? -1 : 1) * (150 * lane + 101)))
            fail($sformatf("lane %0d probe word %0d, expected four times the sample", lane, got));
        end
      end
    end
    latency_measured = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!seen[lane]) begin
        fail($sformatf("lane %0d gave no word for the probe", lane));
      end else begin
        if (latency_measured < 0) latency_measured = lane_latency[lane];
        if (lane_latency[lane] != latency_measured)
          fail($sformatf("lane %0d latency %0d, lane 0 %0d", lane, lane_latency[lane], latency_measured));
      end
    end
    $display("  latency %0d cycles on every lane", latency_measured);
    if (latency_measured != LATENCY) fail($sformatf("latency %0d, specified %0d", latency_measured, LATENCY));
    stim_kind = STIM_RANDOM;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // correction against the bench's own arithmetic with random coefficients
  task automatic run_correct();
    $display("correct: model case");
    run_case("plain");
    $display("correct: random coefficients and table entries");
    load_random_coefficients(48, 1);
    settle_exact();
    $display("correct: random full-scale samples");
    stim_kind = STIM_RANDOM;
    random_span = 4096;
    run_cycles(3000);
    $display("correct: tone with distortion");
    stim_kind = STIM_TONE;
    tone_amplitude = 1900.0;
    tone_square = 0.02;
    tone_cube = -0.03;
    tone_noise = 4.0;
    run_cycles(3000);
    $display("correct: read back");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index <= 5; index++) lane_check(lane, 11'h400 + 11'(index));
    end
  endtask

  // adc_valid gaps of every length, with junk data in the gaps
  task automatic run_gaps();
    $display("gaps: model case");
    run_case("gaps");
    $display("gaps: coefficients with strong slope terms");
    load_random_coefficients(32, 1);
    settle_exact();
    foreach (lane_skew[lane]) lane_skew[lane] = 0.0;
    $display("gaps: sparse, dense and alternating valid patterns");
    stim_kind = STIM_RANDOM;
    random_span = 4096;
    foreach (gap_schedule[index]) begin
      gap_per_256 = gap_schedule[index];
      run_cycles(600);
    end
    $display("gaps: single valid vectors");
    stim_kind = STIM_HOLD;
    for (int step = 0; step < 64; step++) begin
      @(posedge sclk);
      hold_valid = (step % 3) == 0 || (step % 7) == 1;
      foreach (hold_sample[lane]) hold_sample[lane] = random_sample();
    end
    @(posedge sclk);
    hold_valid = 1'b0;
    run_cycles(LATENCY + 4);
  endtask

  // extreme samples and coefficients, so that every saturation point is reached
  task automatic run_saturate();
    $display("saturate: model case");
    run_case("saturate");
    $display("saturate: large coefficients");
    load_random_coefficients(64, 8);
    for (int lane = 0; lane < LANES; lane += 2) begin
      lane_write(lane, LANE_GAIN_ACC, 32'h7FFF_FFFF);
      lane_write(lane + 1, LANE_GAIN_ACC, 32'h8000_0000);
    end
    lane_write(3, LANE_OFFSET_ACC, 32'h7FFF_0000);
    lane_write(4, LANE_OFFSET_ACC, 32'h8000_0000);
    lane_write(5, LANE_TAU, 32'h0000_8000);
    lane_write(6, LANE_TAU, 32'h0000_7FFF);
    settle_exact();
    $display("saturate: full-scale samples");
    stim_kind = STIM_RANDOM;
    extreme_per_256 = 160;
    run_cycles(3000);
    $display("saturate: tone beyond full scale");
    extreme_per_256 = 0;
    stim_kind = STIM_TONE;
    tone_amplitude = 2600.0;
    run_cycles(1500);
    for (int lane = 0; lane < LANES; lane++) lane_check(lane, LANE_GAIN_ACC);
  endtask

  // every register of every lane and of the top
  task automatic run_regmap();
    logic [31:0] data;
    logic [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5};
    int unmapped_top[$] = '{11'h01C, 11'h01F, 11'h030, 11'h03F, 11'h044, 11'h04F};
    int table_addresses[$] = '{11'h000, 11'h001, 11'h002, 11'h003, 11'h004, 11'h008, 11'h010, 11'h020,
                               11'h040, 11'h080, 11'h100, 11'h200, 11'h3FF, 11'h1FE, 11'h27D};
    $display("regmap: reset values");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 13; index++) lane_check(lane, 11'h400 + 11'(index));
      lane_check(lane, 11'h000);
      lane_check(lane, 11'h3FF);
    end
    cfg.expect_read(TARGET_TOP, TOP_ID, ID_VALUE);
    cfg.expect_read(TARGET_TOP, TOP_CTRL, 32'h0);
    cfg.expect_read(TARGET_TOP, TOP_UPD_PERIOD, 32'h4);
    cfg.expect_read(TARGET_TOP, TOP_STATUS, 32'h0000_FF02);
    cfg.expect_read(TARGET_TOP, TOP_SLOTS_GRANTED, 32'h0);
    cfg.expect_read(TARGET_TOP, TOP_SIGNS_SENT, 32'h0);

    $display("regmap: read-write registers of each lane");
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (patterns[index]) begin
        for (int address = 11'h400; address <= 11'h408; address++) begin
          lane_write(lane, 11'(address), patterns[index] ^ (32'(lane) << 4));
          lane_check(lane, 11'(address));
        end
      end
    end

    $display("regmap: lanes keep their own values");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 11'h400; address <= 11'h408; address++) lane_check(lane, 11'(address));
    end

    $display("regmap: read-only registers ignore writes");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 11'h409; address <= 11'h40C; address++) begin
        cfg.write(4'(lane), 11'(address), 32'hFFFF_FFFF, STATUS_OK);
        lane_check(lane, 11'(address));
      end
    end

    $display("regmap: table addresses, each address bit alone");
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (table_addresses[index])
        lane_write(lane, 11'(table_addresses[index]), {8'(lane), 8'(index), 16'hC0DE ^ 16'(table_addresses[index])});
      foreach (table_addresses[index]) lane_check(lane, 11'(table_addresses[index]));
      for (int address = 11'h400; address <= 11'h408; address++) lane_check(lane, 11'(address));
    end

    $display("regmap: unmapped lane and top addresses");
    for (int lane = 0; lane < LANES; lane++) begin
      cfg.read(4'(lane), 11'h40D, data, STATUS_BAD);
      cfg.read(4'(lane), 11'h7FF, data, STATUS_BAD);
      cfg.write(4'(lane), 11'h40D, 32'h1234_5678, STATUS_BAD);
      cfg.write(4'(lane), 11'h5A5, 32'h1234_5678, STATUS_BAD);
    end
    cfg.read(TARGET_TOP, 11'h004, data, STATUS_BAD);
    cfg.read(TARGET_TOP, 11'h00F, data, STATUS_BAD);
    cfg.read(TARGET_TOP, 11'h052, data, STATUS_BAD);
    cfg.read(TARGET_TOP, 11'h7FF, data, STATUS_BAD);
    cfg.write(TARGET_TOP, 11'h100, 32'h1, STATUS_BAD);

    $display("regmap: top read-write registers");
    top_write(TOP_CTRL, 32'hFFFF_FFF0);
    cfg.expect_read(TARGET_TOP, TOP_CTRL, 32'h0);
    top_write(TOP_UPD_PERIOD, 32'h0000_0002);
    cfg.expect_read(TARGET_TOP, TOP_UPD_PERIOD, 32'h4);
    top_write(TOP_UPD_PERIOD, 32'hFFFF_FF09);
    cfg.expect_read(TARGET_TOP, TOP_UPD_PERIOD, 32'h9);
    top_write(TOP_UPD_PERIOD, 32'h0000_0000);
    cfg.expect_read(TARGET_TOP, TOP_UPD_PERIOD, 32'h4);
    top_write(TOP_UPD_PERIOD, 32'h0000_00FF);
    cfg.expect_read(TARGET_TOP, TOP_UPD_PERIOD, 32'hFF);
    top_write(TOP_ID, 32'h0);
    cfg.expect_read(TARGET_TOP, TOP_ID, ID_VALUE);

    $display("regmap: tone loop and skew estimator registers");
    cfg.expect_read(TARGET_TOP, TONE_FREQ, 32'h0);
    cfg.expect_read(TARGET_TOP, TONE_AMP, 32'h0);
    cfg.expect_read(TARGET_TOP, TONE_INIT, 32'h0000_8000);
    cfg.expect_read(TARGET_TOP, TONE_GAIN, 32'h6B0A_0B0A);
    cfg.expect_read(TARGET_TOP, TONE_LOCK, 32'h0200_0100);
    cfg.expect_read(TARGET_TOP, TONE_LOCK_TIME, 32'h0006_0400);
    cfg.expect_read(TARGET_TOP, TONE_STATUS, 32'h0);
    cfg.expect_read(TARGET_TOP, TONE_ERROR, 32'h00FF_FFFF);
    cfg.expect_read(TARGET_TOP, TONE_X1, 32'h0000_8000);
    cfg.expect_read(TARGET_TOP, TONE_X2, 32'h0);
    cfg.expect_read(TARGET_TOP, TONE_WF, 32'h0);
    cfg.expect_read(TARGET_TOP, TONE_WA, 32'h0002_0000);
    for (int lane = 0; lane < LANES; lane++) begin
      cfg.expect_read(TARGET_TOP, TONE_ROT + 11'(2 * lane), 32'h0000_8000);
      cfg.expect_read(TARGET_TOP, TONE_ROT + 11'(2 * lane + 1), 32'h0);
    end
    cfg.expect_read(TARGET_TOP, SKEW_WINDOW, 32'h0001_0000);
    cfg.expect_read(TARGET_TOP, SKEW_THRESH, 32'h0000_8000);
    cfg.expect_read(TARGET_TOP, SKEW_WINDOWS, 32'h0);
    cfg.expect_read(TARGET_TOP, SKEW_LAST, 32'h0);
    foreach (patterns[index]) begin
      top_write(TONE_FREQ, patterns[index]);
      cfg.expect_read(TARGET_TOP, TONE_FREQ, patterns[index]);
      top_write(TONE_AMP, ~patterns[index]);
      cfg.expect_read(TARGET_TOP, TONE_AMP, ~patterns[index]);
      top_write(TONE_INIT, patterns[index]);
      cfg.expect_read(TARGET_TOP, TONE_INIT, 32'(sext(patterns[index][19:0], 20)));
      top_write(TONE_GAIN, patterns[index]);
      cfg.expect_read(TARGET_TOP, TONE_GAIN, patterns[index] & 32'hFF1F_1F1F);
      top_write(TONE_LOCK, patterns[index]);
      cfg.expect_read(TARGET_TOP, TONE_LOCK, patterns[index]);
      top_write(TONE_LOCK_TIME, patterns[index]);
      cfg.expect_read(TARGET_TOP, TONE_LOCK_TIME, patterns[index] & 32'h00FF_FFFF);
      for (int lane = 1; lane < LANES; lane++) begin
        top_write(TONE_ROT + 11'(2 * lane), patterns[index] ^ 32'(lane));
        top_write(TONE_ROT + 11'(2 * lane + 1), patterns[index] ^ 32'(lane << 8));
      end
      for (int lane = 1; lane < LANES; lane++) begin
        cfg.expect_read(TARGET_TOP, TONE_ROT + 11'(2 * lane), 32'(sext(patterns[index][17:0] ^ 18'(lane), 18)));
        cfg.expect_read(TARGET_TOP, TONE_ROT + 11'(2 * lane + 1), 32'(sext(patterns[index][17:0] ^ 18'(lane << 8), 18)));
      end
      top_write(SKEW_WINDOW, patterns[index]);
      cfg.expect_read(TARGET_TOP, SKEW_WINDOW, patterns[index] & 32'h000F_FFFF);
      top_write(SKEW_THRESH, patterns[index] & 32'h0000_7FFF);
      cfg.expect_read(TARGET_TOP, SKEW_THRESH, patterns[index] & 32'h0000_7FFF);
    end
    top_write(TONE_ROT, 32'h1234);
    top_write(TONE_ROT + 11'd1, 32'h1234);
    cfg.expect_read(TARGET_TOP, TONE_ROT, 32'h0000_8000);
    cfg.expect_read(TARGET_TOP, TONE_ROT + 11'd1, 32'h0);
    foreach (unmapped_top[index]) cfg.read(TARGET_TOP, 11'(unmapped_top[index]), data, STATUS_BAD);

    $display("regmap: write to all lanes is answered once");
    lane_write(TARGET_ALL, LANE_STEP_C, 32'h0000_0305);
    cfg.expect_silence(300);
    for (int lane = 0; lane < LANES; lane++) lane_check(lane, LANE_STEP_C);
    lane_write(TARGET_ALL, 11'h155, 32'hBEEF_0042);
    cfg.expect_silence(300);
    for (int lane = 0; lane < LANES; lane++) lane_check(lane, 11'h155);

    $display("regmap: read to all lanes and bad targets");
    cfg.read(TARGET_ALL, LANE_STEP_C, data, STATUS_BAD);
    cfg.read(TARGET_ALL, 11'h155, data, STATUS_BAD);
    for (int target = 9; target < 15; target++) cfg.read(4'(target), 11'h000, data, STATUS_BAD);
    cfg.expect_silence(100);
  endtask

  // cclk cycles from a read header's acceptance to its first response word,
  // sent on a fixed phase of the two clocks
  task automatic answer_cycles(input logic [3:0] target, input logic [10:0] address, inout int residue,
                               output int cycles);
    logic [31:0] words[$];
    logic [31:0] first;
    logic [31:0] second;
    bit accepted;
    bit got;
    cycles = -1;
    do @(negedge cclk); while (residue >= 0 && sclk_edge % 5 != residue);
    residue = sclk_edge % 5;
    words = '{header(OP_READ, target, address)};
    cfg.send(words, 100, accepted);
    cfg.receive(1000, first, got);
    if (got) cycles = cfg.last_receive_cycle - cfg.last_accept_cycle;
    cfg.receive(100, second, got);
    if (!got) fail($sformatf("no response to a read of %0h:%03h", target, address));
    else cfg.check_response(words[0], first, second);
  endtask

  // read with the clocks in one phase, sclk being a whole number of cclk periods
  task automatic aligned_answer(input logic [3:0] target, input logic [10:0] address, output int cycles);
    logic [31:0] words[$];
    logic [31:0] first;
    logic [31:0] second;
    bit accepted;
    bit got;
    cycles = -1;

    // let the handshake of the request before end first
    repeat (4) @(posedge sclk);
    @(negedge cclk);
    words = '{header(OP_READ, target, address)};
    cfg.send(words, 100, accepted);
    cfg.receive(1000, first, got);
    if (got) cycles = cfg.last_receive_cycle - cfg.last_accept_cycle;
    cfg.receive(100, second, got);
    if (!got) begin
      fail($sformatf("no response to a read of %0h:%03h", target, address));
    end else begin
      cfg.check_response(words[0], first, second);
      if (first[23:20] != STATUS_OK) fail($sformatf("read of %0h:%03h status %0d", target, address, first[23:20]));
      else if (second !== (address < 11'h400 ? shadow_acc[target][address] : shadow_reg[target][address - 11'h400]))
        fail($sformatf("read of %0h:%03h gave %08h", target, address, second));
    end
  endtask

  // framing: a cut packet, late data, bad opcodes and targets, backpressure
  task automatic run_packet();
    logic [31:0] words[$];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    bit accepted;
    bit got;
    int header_cycle;
    int waited;
    int lane_answer[LANES];
    int residue;
    int register_answer;
    int table_answer;
    real nominal_period;

    $display("packet: cut write packet times out");
    lane_write(2, LANE_GAIN_ACC, 32'h4123_0000);
    words = '{header(OP_WRITE, 4'd2, LANE_GAIN_ACC)};
    cfg.send(words, 100, accepted);
    header_cycle = cfg.last_accept_cycle;
    cfg.receive(PACKET_TIMEOUT + 100, first, got);
    waited = cfg.cycle - header_cycle;
    if (!got) begin
      fail("no timeout response to a cut packet");
    end else begin
      cfg.receive(100, second, got);
      cfg.check_response(words[0], first, second);
      if (first[23:20] != STATUS_TIMEOUT) fail($sformatf("cut packet status %0d, expected 2", first[23:20]));
      if (waited < PACKET_TIMEOUT || waited > PACKET_TIMEOUT + 16)
        fail($sformatf("timeout response %0d cycles after the header", waited));
      $display("  timeout answered %0d cclk cycles after the header", waited);
    end
    $display("packet: a good packet follows");
    lane_check(2, LANE_GAIN_ACC);
    lane_write(2, LANE_TAU, 32'h0000_1234);
    lane_check(2, LANE_TAU);

    $display("packet: late data word inside the timeout");
    words = '{header(OP_WRITE, 4'd3, LANE_OFFSET_ACC)};
    cfg.send(words, 100, accepted);
    repeat (PACKET_TIMEOUT - 40) @(negedge cclk);
    words = '{32'h0042_0000};
    cfg.send(words, 100, accepted);
    cfg.receive(1000, first, got);
    cfg.receive(100, second, got);
    if (first[23:20] != STATUS_OK) fail($sformatf("late data status %0d", first[23:20]));
    shadow_write(3, LANE_OFFSET_ACC, 32'h0042_0000);
    lane_check(3, LANE_OFFSET_ACC);

    $display("packet: bad opcodes");
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode == OP_WRITE || opcode == OP_READ) continue;
      cfg.request(4'(opcode), 4'd1, LANE_TAU, 32'h0, first, data);
      if (first != STATUS_BAD) fail($sformatf("opcode %0d status %0d", opcode, first));
    end
    lane_check(1, LANE_TAU);

    $display("packet: bad targets");
    for (int target = 9; target < 15; target++) begin
      cfg.write(4'(target), LANE_TAU, 32'h0000_7777, STATUS_BAD);
      cfg.read(4'(target), LANE_TAU, data, STATUS_BAD);
    end
    for (int lane = 0; lane < LANES; lane++) lane_check(lane, LANE_TAU);

    $display("packet: every lane answers in the same cclk cycle at each phase of the clocks");
    for (int shift = 0; shift < 10; shift++) begin
      residue = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        answer_cycles(4'(lane), LANE_STEP_C, residue, lane_answer[lane]);
        if (lane_answer[lane] != lane_answer[0])
          fail($sformatf("lane %0d answered %0d cclk cycles after its header, lane 0 %0d, at phase step %0d", lane,
                         lane_answer[lane], lane_answer[0], shift));
      end
      $display("  phase step %0d: %0d cclk cycles", shift, lane_answer[0]);
      cclk_stretch = 0.11;
      repeat (2) @(negedge cclk);
    end

    // With sclk slowed to 4 ns the acknowledge of the first request is still
    // high when the second header is checked, so the parser must wait for it.
    $display("packet: a header waiting while the response before it goes out, sclk at 1 ns and 4 ns");
    nominal_period = sclk_period;
    for (int slowing = 1; slowing <= 4; slowing += 3) begin
      sclk_period = nominal_period * slowing;
      repeat (4) @(negedge sclk);
      words = '{header(OP_READ, 4'd5, LANE_TAU), header(OP_READ, 4'd6, LANE_TAU)};
      cfg.send(words, 100, accepted);
      for (int index = 0; index < 2; index++) begin
        cfg.receive(1000, first, got);
        cfg.receive(100, second, got);
        if (!got) begin
          fail("no response to a header sent while the response before it went out");
        end else begin
          cfg.check_response(words[index], first, second);
          if (first[23:20] != STATUS_OK || second != shadow_reg[5 + index][LANE_TAU - 11'h400])
            fail($sformatf("back-to-back read %0d answered %08h %08h", index, first, second));
        end
        if (index == 0) waited = cfg.last_receive_cycle;
      end
      $display("  sclk %0.1f ns: second header taken %0d cclk cycles after the first response ended", sclk_period,
               cfg.last_accept_cycle - waited);
      if (cfg.last_accept_cycle - waited > 2)
        fail($sformatf("second header taken %0d cclk cycles after the first response", cfg.last_accept_cycle - waited));
    end
    sclk_period = nominal_period;
    repeat (4) @(negedge sclk);

    // With sclk at exactly four cclk periods every request below meets the
    // clocks in the same phase, so the extra sclk cycle of a table access
    // (R+2 against R+1) shows as exactly four cclk cycles.
    $display("packet: a table read answers one sclk cycle after a register read, sclk at four cclk periods");
    sclk_period = cclk_period * 4.0;
    repeat (4) @(negedge sclk);
    for (int lane = 0; lane < LANES; lane++) begin
      aligned_answer(4'(lane), LANE_TAU, register_answer);
      aligned_answer(4'(lane), 11'((lane << 4) | 2), table_answer);
      if (table_answer - register_answer != 4)
        fail($sformatf("lane %0d table read answered %0d cclk cycles after its header, a register read %0d", lane,
                       table_answer, register_answer));
      $display("  lane %0d: register read %0d cclk cycles, table read %0d", lane, register_answer, table_answer);
    end
    sclk_period = nominal_period;
    repeat (4) @(negedge sclk);

    $display("packet: responses under backpressure");
    cfg.stall_per_256 = 200;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write(lane, LANE_STEP_B, 32'h0102_0304 + 32'(lane));
      lane_check(lane, LANE_STEP_B);
    end
    cfg.stall_per_256 = 0;
    cfg.expect_silence(50);
  endtask

  // srst_n alone, in mid-traffic and mid-request
  task automatic run_srst();
    logic [31:0] words[$];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    bit accepted;
    bit got;
    int cycles;
    int ready_cycle;
    int edge_words[16] = '{11'h000, 11'h001, 11'h002, 11'h003, 11'h1FC, 11'h1FD, 11'h1FE, 11'h1FF,
                           11'h200, 11'h201, 11'h202, 11'h203, 11'h3FC, 11'h3FD, 11'h3FE, 11'h3FF};

    $display("srst: traffic with configured coefficients");
    load_random_coefficients(16, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (edge_words[index])
        lane_write(lane, 11'(edge_words[index]), {16'(1000 * lane - 3000 + 97 * index), 16'(index + 1)});
    end

    // Move the step registers and the update period off their reset values,
    // so that the reset must restore them. Nothing adapts in this run.
    lane_write(TARGET_ALL, LANE_STEP_A, 32'h0A0B_0C0D);
    lane_write(TARGET_ALL, LANE_STEP_B, 32'h0E0F_1011);
    lane_write(TARGET_ALL, LANE_STEP_C, 32'h0000_0312);
    top_write(TOP_UPD_PERIOD, 32'd9);
    lane_check(3, LANE_STEP_A);
    lane_check(4, LANE_STEP_C);
    cfg.expect_read(TARGET_TOP, TOP_UPD_PERIOD, 32'd9);
    settle_exact();
    stim_kind = STIM_RANDOM;
    random_span = 4096;
    run_cycles(1500);
    stim_kind = STIM_TONE;
    run_cycles(400);

    $display("srst: reset in mid-traffic");
    pulse_sample_reset(12);
    $display("  dfe_valid fell %0d edges after srst_n", valid_fall_edge - reset_fall_edge);
    wait_ready(cycles);
    $display("  sample side ready %0d edges after srst_n rose", cycles);
    run_cycles(LATENCY + 20);
    if (first_valid_edge < 0) fail("no valid output after the reset");
    sb_mode = SB_EXACT;
    sb_exact_from = reset_rise_edge;
    $display("srst: registers back at reset values, first and last table entries cleared");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index <= 12; index++) lane_check(lane, 11'h400 + 11'(index));
      foreach (edge_words[index]) lane_check(lane, 11'(edge_words[index]));
    end
    cfg.expect_read(TARGET_TOP, TOP_UPD_PERIOD, 32'h4);
    stim_kind = STIM_RANDOM;
    run_cycles(1500);
    stim_kind = STIM_TONE;

    $display("srst: reset between a write header and its data");
    load_random_coefficients(0, 1);
    settle_exact();
    words = '{header(OP_WRITE, 4'd1, LANE_TAU)};
    cfg.send(words, 100, accepted);
    assert_sample_reset();
    run_cycles(10);
    words = '{32'h0000_0101};
    cfg.send(words, 100, accepted);
    cfg.receive(1000, first, got);
    cfg.receive(100, second, got);
    if (!got) fail("no response to a write completed in reset");
    else if (first[23:20] != STATUS_ABORTED) fail($sformatf("write completed in reset: status %0d", first[23:20]));
    release_sample_reset();
    wait_ready(cycles);
    run_cycles(LATENCY + 20);
    lane_check(1, LANE_TAU);

    $display("srst: reset as a read is accepted");
    lane_write(5, LANE_STEP_A, 32'h0505_0505);
    words = '{header(OP_READ, 4'd5, LANE_STEP_A)};
    fork
      cfg.send(words, 100, accepted);
      begin
        @(posedge cclk iff (cfg_in_valid && cfg_in_ready));
        assert_sample_reset();
      end
    join
    cfg.receive(1000, first, got);
    cfg.receive(100, second, got);
    if (!got) fail("no response to a read outstanding at reset");
    else if (first[23:20] != STATUS_ABORTED) fail($sformatf("read outstanding at reset: status %0d", first[23:20]));
    run_cycles(10);

    $display("srst: header waiting through the reset is taken on the first ready cycle");
    words = '{header(OP_READ, 4'd6, LANE_GAIN_ACC)};
    fork
      cfg.send(words, 3000, accepted);
      release_sample_reset();
      begin
        @(posedge cclk iff (cfg_in_ready === 1'b1));
        ready_cycle = cfg.cycle;
      end
    join
    if (cfg.last_accept_cycle != ready_cycle + 1)
      fail($sformatf("header taken at cclk cycle %0d, ready from %0d", cfg.last_accept_cycle, ready_cycle));
    if ((sclk_edge - reset_rise_edge) < CLEAR_CYCLES) fail("header accepted previous the table clear");
    cfg.receive(1000, first, got);
    cfg.receive(100, second, got);
    if (!got || first[23:20] != STATUS_OK || second != 32'h4000_0000)
      fail($sformatf("first read after reset: %08h %08h", first, second));
    run_cycles(LATENCY + 20);
    cfg.expect_silence(50);

    // In scan mode both resets reach every register without their
    // synchronizers, the request crossing included, so requests still work
    // with scan_en low, and srst_n and crst_n act at once.
    $display("srst: scan mode with scan_en low");
    scan_mode = 1'b1;
    run_cycles(8);
    cfg.expect_read(TARGET_TOP, TOP_ID, ID_VALUE);
    lane_write(2, LANE_TAU, 32'h0000_0123);
    lane_check(2, LANE_TAU);
    lane_write(6, 11'h3FF, 32'h1234_5678);
    lane_check(6, 11'h3FF);
    pulse_sample_reset(12);
    if (valid_fall_edge - reset_fall_edge > 2)
      fail($sformatf("dfe_valid fell %0d edges after srst_n in scan mode", valid_fall_edge - reset_fall_edge));
    wait_ready(cycles);
    $display("  sample side ready %0d edges after srst_n rose in scan mode", cycles);
    if (cycles >= 0 && (cycles < CLEAR_CYCLES - 4 || cycles > CLEAR_CYCLES + CLEAR_SLACK))
      fail($sformatf("sample side ready after %0d edges in scan mode", cycles));
    lane_check(2, LANE_TAU);
    lane_check(6, 11'h3FF);
    lane_write(3, LANE_GAIN_ACC, 32'h3F00_0000);
    fork
      pulse_config_reset(4);
      begin
        @(negedge crst_n);
        @(posedge cclk);
        @(negedge cclk);
        if (cfg_in_ready !== 1'b0) fail("cfg_in_ready high one cclk edge after crst_n fell in scan mode");
      end
    join
    lane_check(3, LANE_GAIN_ACC);
    scan_mode = 1'b0;
    run_cycles(8);
    lane_check(3, LANE_GAIN_ACC);
    cfg.expect_silence(20);
  endtask

  // crst_n alone, in mid-traffic, mid-packet and mid-request
  task automatic run_crst();
    logic [31:0] words[$];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    logic [31:0] previous;
    bit accepted;
    bit got;
    int ready_cycle;

    $display("crst: traffic with configured coefficients");
    load_random_coefficients(16, 1);
    settle_exact();
    stim_kind = STIM_TONE;
    run_cycles(200);

    $display("crst: reset in mid-traffic keeps samples and coefficients");
    pulse_config_reset(10);
    run_cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index <= 8; index++) lane_check(lane, 11'h400 + 11'(index));
    end

    $display("crst: reset between a write header and its data");
    words = '{header(OP_WRITE, 4'd4, LANE_GAIN_ACC)};
    cfg.send(words, 100, accepted);
    pulse_config_reset(6);
    lane_check(4, LANE_GAIN_ACC);
    cfg.expect_silence(20);

    $display("crst: reset while a write is outstanding");
    sb_mode = SB_VALID;
    previous = shadow_reg[3][LANE_GAIN_ACC - 11'h400];
    words = '{header(OP_WRITE, 4'd3, LANE_GAIN_ACC), 32'h3CCC_0000};
    fork
      cfg.send(words, 100, accepted);
      begin
        @(posedge cclk iff (cfg_in_valid && cfg_in_ready && cfg_in_data == 32'h3CCC_0000));
        pulse_config_reset(6);
      end
    join
    cfg.expect_silence(200);
    cfg.read(4'd3, LANE_GAIN_ACC, data, STATUS_OK);
    if (data != previous && data != 32'h3CCC_0000)
      fail($sformatf("gain after a cut write %08h, neither %08h nor the write", data, previous));
    shadow_write(3, LANE_GAIN_ACC, data);
    $display("  the cut write %s", data == previous ? "was dropped" : "was carried out");
    settle_exact();

    $display("crst: reset while a response waits for cfg_out_ready");
    cfg.stall_per_256 = 256;
    words = '{header(OP_READ, 4'd2, LANE_STEP_C)};
    cfg.send(words, 100, accepted);
    repeat (60) @(negedge cclk);
    if (cfg_out_valid !== 1'b1) fail("response not offered while stalled");
    pulse_config_reset(5);
    cfg.stall_per_256 = 0;
    cfg.expect_silence(40);

    $display("crst: header waiting through the reset is taken on the first ready cycle");
    crst_n = 1'b0;
    repeat (6) @(negedge cclk);
    words = '{header(OP_READ, 4'd7, LANE_TAU)};
    fork
      cfg.send(words, 200, accepted);
      begin
        repeat (3) @(negedge cclk);
        #(cclk_period * 0.13);
        crst_n = 1'b1;
      end
      begin
        @(posedge cclk iff (crst_n === 1'b1 && cfg_in_ready === 1'b1));
        ready_cycle = cfg.cycle;
      end
    join
    if (cfg.last_accept_cycle != ready_cycle + 1)
      fail($sformatf("header taken at cclk cycle %0d, ready from %0d", cfg.last_accept_cycle, ready_cycle));
    cfg.receive(1000, first, got);
    cfg.receive(100, second, got);
    if (!got || first[23:20] != STATUS_OK || second != shadow_reg[7][LANE_TAU - 11'h400])
      fail($sformatf("first read after crst: %08h %08h", first, second));
    run_cycles(LATENCY + 20);
    cfg.expect_silence(20);
  endtask

  // converter with per-lane gain, offset and skew (skews in ps)
  real converter_gain[LANES] = '{1.0, 0.9884, 1.0091, 0.9940, 1.0059, 0.9851, 1.0146, 0.9970};
  real converter_offset[LANES] = '{1.5, -2.0, 3.0, -4.0, 0.5, 2.5, -1.0, 3.5};

  task automatic set_converter(input bit mismatch, input real skews_ps[LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane] = LANE_TONE;
      lane_gain[lane] = mismatch ? converter_gain[lane] : 1.0;
      lane_offset[lane] = mismatch ? converter_offset[lane] : 0.0;
      lane_skew[lane] = skews_ps[lane] / 125.0;
    end
  endtask

  task automatic read_lane(input int lane, input logic [10:0] address, output logic [31:0] data);
    cfg.read(4'(lane), address, data, STATUS_OK);
  endtask

  task automatic read_top(input logic [10:0] address, output logic [31:0] data);
    cfg.read(TARGET_TOP, address, data, STATUS_OK);
  endtask

  real no_skew[LANES] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};

  // sustained traffic with adaptation, for throughput, update latency and power
  task automatic run_workload();
    int cycles;
    int start_edge;
    int start_count;
    int vectors;
    int distance;
    int fitting;
    real throughput;
    logic [31:0] value;

    $display("workload: lock the tone loop, offsets of lanes 1 to 7 adapting on random-sign samples");
    set_converter(1'b0, no_skew);
    tone_amplitude = 0.6 * 2048.0;
    tone_noise = 1.0;
    for (int lane = 1; lane < LANES; lane++) begin
      lane_source[lane] = LANE_SIGNS;
      lane_level[lane] = 1950;
    end
    stim_kind = STIM_TONE;
    lane_write(TARGET_ALL, LANE_STEP_A, 32'h1F1F_1F09);
    lane_write(TARGET_ALL, LANE_STEP_B, 32'h1F1F_1F1F);
    lane_write(TARGET_ALL, LANE_STEP_C, 32'h0000_001F);

    // Lane 0's gain of 1.125 puts its word below the replica exactly when the
    // sample is negative, as the sign-driven samples of lanes 1 to 7 do, so a
    // frozen accumulator that moved at all would keep moving one way.
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write(lane, LANE_GAIN_ACC, (lane == 0 ? 32'h4800_0000 : 32'h4000_0000) | 32'h1357 ^ 32'(lane));
      lane_write(lane, LANE_C2_ACC, 32'h0000_2468 ^ 32'(lane));
      lane_write(lane, LANE_C3_ACC, 32'h0000_3579 ^ 32'(lane));
      lane_write(lane, LANE_C4_ACC, 32'h0000_4680 ^ 32'(lane));
    end
    start_tone(0.9775, 4, 0.6, CTRL_WINDOW | CTRL_ADAPT);
    wait_lock(40000, cycles);
    run_cycles(300);

    $display("workload: update latency from the ports");
    watch_reset();
    update_watch = 1'b1;
    run_cycles(1500);
    update_watch = 1'b0;
    distance = -1;
    fitting = 0;
    for (int candidate = WATCH_LOW; candidate <= WATCH_HIGH; candidate++) begin
      if (watch_misses[candidate] == 0) begin
        distance = candidate;
        fitting++;
      end
    end
    $display("  %0d offset changes seen, %0d distances fit", watch_changes, fitting);
    if (watch_changes < 100 || fitting != 1) begin
      fail($sformatf("update latency not resolved: %0d changes, %0d fitting distances", watch_changes, fitting));
    end else begin
      // granted word leaves L11 at e+14, the first sample to use the update is at L3 at its own e+6
      $display("FIGURE update_latency_cycles %0d", distance - 8);
      if (distance - 8 != 8) fail($sformatf("update latency %0d cycles, specified 8", distance - 8));
    end

    $display("workload: frozen accumulators kept every bit");
    check_frozen();
    read_lane(0, LANE_UPDATES_DONE, value);
    if (value < 32'd40) fail($sformatf("lane 0 applied only %0d updates while the frozen accumulators were watched", value));
    lane_write(0, LANE_GAIN_ACC, 32'h4000_0000);

    $display("workload: mismatched converter, every lane on the tone, default steps");
    set_converter(1'b1, no_skew);
    tone_square = 0.001;
    tone_cube = -0.003;
    tone_noise = 1.0;
    lane_write(TARGET_ALL, LANE_STEP_A, 32'h1010_0F0F);
    lane_write(TARGET_ALL, LANE_STEP_B, 32'h1F14_1411);
    lane_write(TARGET_ALL, LANE_STEP_C, 32'h0000_031F);
    run_cycles(1000);
    start_edge = sclk_edge;
    start_count = output_valid_count;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    run_cycles(20000);
    vectors = output_valid_count - start_count;
    cycles = sclk_edge - start_edge;
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    throughput = 8.0 * vectors / (cycles * sclk_period);
    $display("FIGURE throughput_gsps %0.3f", throughput);
    if (vectors != cycles) fail($sformatf("%0d valid vectors in %0d cycles of sustained input", vectors, cycles));

    read_top(TOP_STATUS, value);
    if (value[2:0] != 3'b111) fail($sformatf("STATUS %08h at the end of the workload, expected lock and upd_enable", value));
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane(lane, LANE_UPDATES_DONE, value);
      if (value < 32'd600) fail($sformatf("lane %0d applied only %0d updates", lane, value));
    end
  endtask

  // Every coefficient but the offset is frozen. Lanes 1 to 7 carry levels of
  // +-1950 (segments 3 and 124 of either slope sign), and lane 0 the tone of
  // amplitude 1229 (segments 25 to 102).
  task automatic check_frozen();
    int segments[$];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = LANE_GAIN_ACC; address <= LANE_C4_ACC; address++) lane_check(lane, 11'(address));
      segments.delete();
      if (lane == 0) for (int segment = 25; segment <= 102; segment++) segments.push_back(segment);
      else segments = '{3, 124};
      foreach (segments[index]) begin
        for (int sign = 0; sign < 2; sign++) begin
          for (int word = 1; word < 4; word++) lane_check(lane, 11'((sign << 9) | (segments[index] << 2) | word));
        end
      end
    end
  endtask

  // table accesses during adaptation (R7), and updates cut by a closing window (R6)
  task automatic run_table();
    int cycles;
    int base[LANES];
    int other[LANES];
    int start;
    int updates;
    int taken;
    int dropped;
    int sum_taken;
    int sum_dropped;
    int sum_updates;
    int dropped_table;
    int base_dropped[LANES];
    longint acc;
    longint increment;
    longint steps;
    logic [31:0] value;
    logic [31:0] written[LANES];
    longint previous;
    longint target;
    int lost;

    $display("table: lane 0 on the tone, fixed levels elsewhere, h0 adapting on lanes 2 to 6");
    set_converter(1'b0, no_skew);
    tone_amplitude = 0.6 * 2048.0;
    tone_noise = 1.0;
    for (int lane = 1; lane < LANES; lane++) begin
      lane_source[lane] = LANE_LEVEL;
      lane_level[lane] = 40 * lane * ((lane % 2) ? 1 : -1) + 333;
    end
    for (int lane = 2; lane <= 6; lane++) begin
      base[lane] = (slope_sign_of(lane_level[lane-1], lane_level[lane+1]) << 9) | (segment_of(lane_level[lane]) << 2);
      other[lane] = (base[lane] ^ 11'h200) ^ (11'd40 << 2);
    end
    stim_kind = STIM_TONE;
    lane_write(TARGET_ALL, LANE_STEP_A, 32'h1F1F_1F1F);
    lane_write(TARGET_ALL, LANE_STEP_B, 32'h1F1F_1F1F);
    lane_write(TARGET_ALL, LANE_STEP_C, 32'h0000_001F);
    for (int lane = 2; lane <= 6; lane++) lane_write(lane, LANE_STEP_B, 32'h1F1F_0A1F);
    start_tone(0.9775, 4, 0.6, CTRL_WINDOW | CTRL_ADAPT);
    wait_lock(40000, cycles);

    $display("table: h1 written and read beside the adapting h0");
    for (int round = 0; round < 24; round++) begin
      for (int lane = 2; lane <= 6; lane++) begin
        written[lane] = {16'(round * 97 + lane * 13 - 600), 16'(round * 4099 + lane)};
        lane_write(lane, 11'(base[lane] + 1), written[lane]);
        read_lane(lane, 11'(base[lane]), value);
        lane_check(lane, 11'(base[lane] + 1));
        lane_write(lane, 11'(other[lane] + round % 4), {16'(round * 31 - lane), 16'(round)});
        lane_check(lane, 11'(other[lane] + round % 4));
      end

      // close the window while adc_valid drops, then reach the table at once
      if (round % 4 == 3) begin
        fork
          top_write(TOP_CTRL, CTRL_ADAPT | CTRL_RUN);
          begin
            run_cycles(round % 7);
            force_invalid = 1'b1;
            run_cycles(3 + round % 11);
            force_invalid = 1'b0;
          end
        join
        for (int lane = 2; lane <= 6; lane++) begin
          start = sclk_edge;
          read_lane(lane, 11'(base[lane]), value);
          if (sclk_edge - start > 200) fail($sformatf("lane %0d table read took %0d cycles after the window closed", lane, sclk_edge - start));
        end
        run_cycles(40);
        for (int lane = 0; lane < LANES; lane++) begin
          read_lane(lane, LANE_STATUS, value);
          if (value != 32'h1) fail($sformatf("lane %0d LANE_STATUS %08h with the window closed", lane, value));
        end
        top_write(TOP_CTRL, CTRL_WINDOW | CTRL_ADAPT | CTRL_RUN);
      end
    end

    // Each write starts 27 cclk cycles (67.5 ns) after the one before, and
    // the writes go to lanes 4 and 5 in turn. Each lane's writes are then 135
    // cycles apart, which steps them through every phase of its 32-cycle
    // grant period, so one of them must hold the accumulator port when a
    // grant arrives.
    $display("table: writes swept across the grant periods of lanes 4 and 5");
    for (int lane = 4; lane <= 5; lane++) begin
      read_lane(lane, LANE_GRANTS_DROPPED, value);
      base_dropped[lane] = int'(value);
    end
    start = cfg.cycle;
    for (int step = 0; step < 64; step++) begin
      if (cfg.cycle > start + 27 * step) fail("table write sweep fell behind its schedule");
      while (cfg.cycle < start + 27 * step) @(negedge cclk);
      lane_write(4 + step % 2, 11'(other[4 + step % 2] + 2), {16'(step * 3 - 90), 16'(step)});
    end
    for (int lane = 4; lane <= 5; lane++) begin
      read_lane(lane, LANE_GRANTS_DROPPED, value);
      $display("  lane %0d: %0d grants dropped during the sweep", lane, int'(value) - base_dropped[lane]);
      if (int'(value) == base_dropped[lane])
        fail($sformatf("no grant of lane %0d dropped by 32 table writes swept across its grant period", lane));
    end

    // A write that lands on G+16 of an update is lost, because the update
    // writes back on G+17 a sum formed from the value before it. Each write
    // moves the accumulator off the lattice of offset steps (32767) that
    // the value before it stands on, so the read-back tells which one won.
    $display("table: offset writes swept across the update period of lane 0");
    lane_write(0, LANE_STEP_A, 32'h1F1F_1F10);
    read_lane(0, LANE_OFFSET_ACC, value);
    previous = longint'(signed'(value));
    lost = 0;
    start = cfg.cycle;
    for (int step = 0; step < 64; step++) begin
      if (cfg.cycle > start + 27 * step) fail("offset write sweep fell behind its schedule");
      while (cfg.cycle < start + 27 * step) @(negedge cclk);
      target = previous + ((step % 2) ? 64'sd11111 : -64'sd11111);
      cfg.write(4'd0, LANE_OFFSET_ACC, 32'(target), STATUS_OK);
      read_lane(0, LANE_OFFSET_ACC, value);
      acc = longint'(signed'(value));
      if ((acc - target) % 32767 == 0 && (acc - target) / 32767 <= 4 && (acc - target) / 32767 >= -4) begin
        previous = acc;
      end else if ((acc - previous) % 32767 == 0 && (acc - previous) / 32767 <= 6 && (acc - previous) / 32767 >= -6) begin
        lost++;
        previous = acc;
      end else begin
        fail($sformatf("lane 0 offset %08h after a write of %08h, neither that write nor the value before it", value,
                       32'(target)));
        previous = acc;
      end
    end
    lane_write(0, LANE_STEP_A, 32'h1F1F_1F1F);
    $display("  %0d of 64 offset writes lost to an update", lost);
    if (lost == 0) fail("no offset write landed on G+16 of an update in 64 writes swept across the update period");

    $display("table: counters and accumulators after the window closes");
    top_write(TOP_CTRL, CTRL_RUN);
    run_cycles(64);
    read_lane(0, LANE_OFFSET_ACC, value);
    shadow_write(0, LANE_OFFSET_ACC, value);
    increment = (64'sd32767 <<< 16) >>> 10;
    sum_taken = 0;
    sum_dropped = 0;
    sum_updates = 0;
    dropped_table = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane(lane, LANE_GRANTS_TAKEN, value);
      taken = int'(value);
      read_lane(lane, LANE_GRANTS_DROPPED, value);
      dropped = int'(value);
      read_lane(lane, LANE_UPDATES_DONE, value);
      updates = int'(value);
      $display("  lane %0d: %0d grants taken, %0d dropped, %0d updates", lane, taken, dropped, updates);
      sum_taken += taken;
      sum_dropped += dropped;
      sum_updates += updates;
      if (updates > taken) fail($sformatf("lane %0d applied %0d updates for %0d grants", lane, updates, taken));
      if (updates < taken - 8) fail($sformatf("lane %0d applied %0d updates for %0d grants", lane, updates, taken));
      if (lane >= 2 && lane <= 6) begin
        dropped_table += dropped;
        read_lane(lane, 11'(base[lane]), value);
        shadow_write(lane, 11'(base[lane]), value);
        acc = longint'(signed'(value));
        steps = acc / increment;
        if (acc % increment != 0 || steps > updates || steps < -updates || ((updates - steps) % 2) != 0)
          fail($sformatf("lane %0d h0 accumulator %08h is not %0d updates of %0d", lane, value, updates, increment));
        lane_check(lane, 11'(base[lane] + 1));
      end
    end
    read_top(TOP_SLOTS_GRANTED, value);
    if (int'(value) != sum_taken + sum_dropped)
      fail($sformatf("SLOTS_GRANTED %0d, lanes took %0d and dropped %0d", value, sum_taken, sum_dropped));
    read_top(TOP_SIGNS_SENT, value);
    if (int'(value) < sum_updates || int'(value) > sum_taken + sum_dropped)
      fail($sformatf("SIGNS_SENT %0d against %0d updates", value, sum_updates));
    $display("  %0d grants dropped on the lanes with table traffic", dropped_table);

    $display("table: corrected words against the accumulators read back");
    settle_exact();
    run_cycles(600);
  endtask

  // model case at upd_period 4 (R1), then the gain band of a long window (R3)
  task automatic run_adapt();
    int cycles;
    logic [31:0] value;
    int lowest[LANES];
    int highest[LANES];
    real total[LANES];
    real ratio;
    real expected;
    int rounds;

    $display("adapt: model case at upd_period 4");
    run_case_aligned("adapt", 1, 40);
    if (case_first_mismatch >= 0 && !$test$plusargs("landing=")) begin
      $display("adapt: model case again at its best landing edge, with bounded reads");
      pulse_sample_reset(8);
      wait_ready(cycles);
      run_cycles(LATENCY + 8);
      run_case_aligned("adapt", adapt_best_landing, adapt_best_landing);
    end

    $display("adapt: gain and offset adapting on a mismatched converter");
    pulse_sample_reset(8);
    wait_ready(cycles);
    run_cycles(LATENCY + 8);
    set_converter(1'b1, no_skew);
    tone_amplitude = 0.9 * 2048.0;
    tone_noise = 1.0;
    stim_kind = STIM_TONE;
    lane_write(TARGET_ALL, LANE_STEP_A, 32'h1F1F_0C0C);
    lane_write(TARGET_ALL, LANE_STEP_B, 32'h1F1F_1F1F);
    lane_write(TARGET_ALL, LANE_STEP_C, 32'h0000_001F);
    start_tone(0.9775, 4, 0.9, CTRL_WINDOW | CTRL_ADAPT);
    wait_lock(40000, cycles);
    run_cycles(6000);
    foreach (lowest[lane]) begin
      lowest[lane] = 32767;
      highest[lane] = -32768;
      total[lane] = 0.0;
    end
    rounds = 10;
    for (int round = 0; round < rounds; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_lane(lane, LANE_GAIN_ACC, value);
        if (sext(value[31:16], 16) < lowest[lane]) lowest[lane] = sext(value[31:16], 16);
        if (sext(value[31:16], 16) > highest[lane]) highest[lane] = sext(value[31:16], 16);
        total[lane] += sext(value[31:16], 16);
      end
      run_cycles(300);
    end

    // Bounds: lane 0 holds gain 1.0 within 0.5%, every lane's ratio to lane 0
    // is within 0.3% of the converter's mismatch, and each gain stays within a
    // band of 64 LSB (about eight steps at mu_gain 12).
    for (int lane = 0; lane < LANES; lane++) begin
      ratio = total[lane] / total[0];
      expected = converter_gain[0] / converter_gain[lane];
      $display("  lane %0d: gain %0d to %0d, ratio to lane 0 %0.5f, mismatch %0.5f", lane, lowest[lane], highest[lane],
               ratio, expected);
      if (highest[lane] - lowest[lane] > 64) fail($sformatf("lane %0d gain band %0d LSB", lane, highest[lane] - lowest[lane]));
      if (lane > 0 && (ratio - expected > 0.003 || expected - ratio > 0.003))
        fail($sformatf("lane %0d gain ratio %0.5f, expected %0.5f", lane, ratio, expected));
    end
    if (total[0] / rounds > 16384.0 * 1.005 || total[0] / rounds < 16384.0 * 0.995)
      fail($sformatf("lane 0 gain %0.1f drifted from 16384", total[0] / rounds));
  endtask

  // model case with known skew (R2), then the window hold and the sign of each step
  task automatic run_skew();
    real case_skews[LANES] = '{0.0, 3.0, -2.0, 1.5, -3.0, 2.5, -1.0, 2.0};
    real skews[LANES] = '{0.0, -1.5, 2.0, -2.5, 1.0, -0.5, 1.8, -1.2};
    logic [31:0] value;
    int windows;
    int tau;
    real frequency;
    real omega_t;
    real target;
    real threshold;

    $display("skew: model case");
    run_case("skew");
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane(lane, LANE_TAU, value);
      tau = sext(value[15:0], 16);
      if ((lane == 0 && tau != 0) || (case_skews[lane] > 0.0 && tau <= 0) || (case_skews[lane] < 0.0 && tau >= 0))
        fail($sformatf("lane %0d tau %0d for a skew of %0.1f ps", lane, tau, case_skews[lane]));
    end

    $display("skew: estimator held while a calibration window is open");
    frequency = 1.0961;
    set_converter(1'b0, skews);
    tone_frequency = frequency / 8.0;
    tone_amplitude = 0.8 * 2048.0;
    tone_noise = 2.0;
    stim_kind = STIM_TONE;
    top_write(TOP_CTRL, 32'h0);
    lane_write(TARGET_ALL, LANE_TAU, 32'h0);
    lane_write(TARGET_ALL, LANE_STEP_C, 32'h0000_041F);
    omega_t = 2.0 * PI * frequency / 8.0;
    threshold = 256.0 * 102.4 * 102.4 * 2.0 * $sin(omega_t) * $sin(omega_t) * 16.0 / 32768.0 / 2.0;
    top_write(SKEW_WINDOW, 32'd256);
    top_write(SKEW_THRESH, 32'(int'(threshold)));
    read_top(SKEW_WINDOWS, value);
    windows = int'(value);
    top_write(TOP_CTRL, CTRL_WINDOW | CTRL_SKEW);
    run_cycles(3000);
    read_top(SKEW_WINDOWS, value);
    if (int'(value) != windows) fail($sformatf("%0d estimator windows closed while a calibration window was open", int'(value) - windows));
    for (int lane = 0; lane < LANES; lane++) lane_check(lane, LANE_TAU);

    $display("skew: estimator running");
    top_write(TOP_CTRL, CTRL_SKEW);
    run_cycles(14000);
    top_write(TOP_CTRL, 32'h0);
    read_top(SKEW_WINDOWS, value);
    $display("  %0d windows closed", int'(value) - windows);
    if (int'(value) - windows < 14000 / 256 - 4) fail($sformatf("only %0d windows closed", int'(value) - windows));

    // Bounds: every tau has its lane's sign and lies within two steps and 25%
    // of the value that cancels the skew against lane 0.
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane(lane, LANE_TAU, value);
      tau = sext(value[15:0], 16);
      target = 32768.0 * 2.0 * PI * frequency * (skews[lane] - skews[0]) * 0.001 / (2.0 * $sin(omega_t));
      $display("  lane %0d: tau %0d, skew %0.1f ps wants %0.0f", lane, tau, skews[lane], target);
      if (lane == 0 && tau != 0) fail("lane 0 tau stepped");
      if (lane > 0 && (tau - target > 32.0 + 0.25 * (target > 0 ? target : -target)
                       || target - tau > 32.0 + 0.25 * (target > 0 ? target : -target)))
        fail($sformatf("lane %0d tau %0d, expected near %0.0f", lane, tau, target));
      shadow_write(lane, LANE_TAU, value);
    end

    // Levels of 0, 1500 and 500 on lanes 3 to 5 give lane 4 a positive D in
    // every window (y4 stays near 4000 with tau at its limit), so each
    // window steps its tau up by 32 from 0x7FE0.
    $display("skew: tau stepped up into its limit");
    foreach (lane_source[lane]) begin
      lane_source[lane] = LANE_LEVEL;
      lane_level[lane] = 0;
    end
    lane_level[4] = 1500;
    lane_level[5] = 500;
    lane_write(TARGET_ALL, LANE_TAU, 32'h0);
    lane_write(TARGET_ALL, LANE_STEP_C, 32'h0000_051F);
    lane_write(4, LANE_TAU, 32'h0000_7FE0);
    top_write(SKEW_WINDOW, 32'd16);
    top_write(SKEW_THRESH, 32'h100);
    top_write(TOP_CTRL, CTRL_SKEW);
    run_cycles(200);
    top_write(TOP_CTRL, 32'h0);
    read_top(SKEW_LAST, value);
    if (value[9:8] != 2'b01) fail($sformatf("SKEW_LAST %04h without an up step for lane 4", value[15:0]));
    read_lane(4, LANE_TAU, value);
    if (value != 32'h0000_7FFF) fail($sformatf("lane 4 tau %08h after up steps from 0x7FE0, expected 0x7FFF", value));
    shadow_write(4, LANE_TAU, value);
  endtask

  // tones in each half of the fold and near a band edge (R4)
  task automatic run_tone();
    real frequencies[3] = '{0.3275, 0.9225, 0.52125};
    // initial states within the factor of four that Setting up a tone allows
    real init_scales[3] = '{3.0, -3.0, 1.0};
    int cycles;
    logic [31:0] value;
    tone_setup_t setup;
    int gain;
    real expected;
    bit polarity;
    bit unlocked;
    int turn_edge;

    $display("tone: model case of a clean tone, where one LSB of replica decides a sign");
    run_case_aligned("replica", 1, 40);
    pulse_sample_reset(8);
    wait_ready(cycles);
    run_cycles(LATENCY + 8);

    set_converter(1'b1, no_skew);
    tone_amplitude = 0.8 * 2048.0;
    tone_noise = 1.0;
    stim_kind = STIM_TONE;
    lane_write(TARGET_ALL, LANE_STEP_A, 32'h1F1F_0B0B);
    lane_write(TARGET_ALL, LANE_STEP_B, 32'h1F1F_1F1F);
    lane_write(TARGET_ALL, LANE_STEP_C, 32'h0000_001F);
    foreach (frequencies[index]) begin
      setup = tone_configuration(frequencies[index], 4, 0.8, -4);
      $display("tone: %0.5f GHz", frequencies[index]);
      top_write(TOP_CTRL, 32'h0);
      run_cycles(40);
      lane_write(TARGET_ALL, LANE_GAIN_ACC, 32'h4000_0000);
      lane_write(TARGET_ALL, LANE_OFFSET_ACC, 32'h0);
      start_tone(frequencies[index], 4, 0.8, CTRL_WINDOW | CTRL_ADAPT, init_scales[index]);
      wait_lock(40000, cycles);
      read_top(TONE_STATUS, value);
      if (!value[0]) fail($sformatf("TONE_STATUS %08h without lock", value));
      read_top(TONE_FREQ, value);
      if ($signed(value) - $signed(setup.freq_word) > 2000000 || $signed(setup.freq_word) - $signed(value) > 2000000)
        fail($sformatf("TONE_FREQ %08h after lock, nominal %08h", value, setup.freq_word));
      run_cycles(5000);

      // Bound: every lane's gain within 0.5% of the value that fitting lane 0,
      // which a replica turned by the wrong angle cannot meet.
      for (int lane = 0; lane < LANES; lane++) begin
        read_lane(lane, LANE_GAIN_ACC, value);
        gain = sext(value[31:16], 16);
        expected = 16384.0 * converter_gain[0] / converter_gain[lane];
        if (gain - expected > 0.005 * expected || expected - gain > 0.005 * expected)
          fail($sformatf("lane %0d gain %0d with the tone at %0.5f GHz, expected near %0.0f", lane, gain,
                         frequencies[index], expected));
      end
      read_top(TOP_STATUS, value);
      if (value[2:0] != 3'b111) fail($sformatf("STATUS %08h after adaptation", value));
    end

    // Write the constants again from the frequency word that the loop found,
    // while it runs, as Setting up a tone asks for an imprecise tone.
    $display("tone: constants refined from TONE_FREQ while the loop runs");
    read_top(TONE_FREQ, value);
    setup = refined_configuration(frequencies[2], 4, value);
    for (int lane = 1; lane < LANES; lane++) begin
      top_write(TONE_ROT + 11'(2 * lane), setup.c[lane]);
      top_write(TONE_ROT + 11'(2 * lane + 1), setup.d[lane]);
    end
    run_cycles(3000);
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane(lane, LANE_GAIN_ACC, value);
      gain = sext(value[31:16], 16);
      expected = 16384.0 * converter_gain[0] / converter_gain[lane];
      if (gain - expected > 0.005 * expected || expected - gain > 0.005 * expected)
        fail($sformatf("lane %0d gain %0d with refined constants, expected near %0.0f", lane, gain, expected));
    end
    read_top(TOP_STATUS, value);
    if (value[2:0] != 3'b111) fail($sformatf("STATUS %08h after refined constants", value));

    // A replica three times the tone asks for a gain beyond 2.0, and minus
    // three times for one beyond -2.0, so both accumulators must saturate.
    $display("tone: replicas of 3 and -3 times the tone drive two gains into their limits");
    lane_write(3, LANE_STEP_A, 32'h1F1F_061F);
    lane_write(5, LANE_STEP_A, 32'h1F1F_061F);
    lane_write(5, LANE_GAIN_ACC, 32'hC000_0000);
    top_write(TONE_ROT + 11'd6, 32'(3 * sext(setup.c[3], 18)) & 32'h3FFFF);
    top_write(TONE_ROT + 11'd7, 32'(3 * sext(setup.d[3], 18)) & 32'h3FFFF);
    top_write(TONE_ROT + 11'd10, 32'(-3 * sext(setup.c[5], 18)) & 32'h3FFFF);
    top_write(TONE_ROT + 11'd11, 32'(-3 * sext(setup.d[5], 18)) & 32'h3FFFF);
    run_cycles(4000);
    read_lane(3, LANE_GAIN_ACC, value);
    if (value[31:16] != 16'h7FFF) fail($sformatf("lane 3 gain accumulator %08h, expected at the top of its range", value));
    read_lane(5, LANE_GAIN_ACC, value);
    if (value[31:16] != 16'h8000) fail($sformatf("lane 5 gain accumulator %08h, expected at the bottom of its range", value));

    // Open the loop's four gains and turn the input over. The oscillator then
    // stays at 180 degrees from the input, and only the polarity vote can
    // bring the loop back to lock, once the lock detector has dropped the
    // tracking gains.
    $display("tone: input turned over under the locked loop, loop gains and adaptation off");
    top_write(TOP_CTRL, CTRL_RUN);
    read_top(TONE_GAIN, value);
    top_write(TONE_GAIN, (value & 32'hE000_0000) | 32'h1F1F_1F1F);
    read_top(TONE_STATUS, value);
    if (!value[0]) fail($sformatf("TONE_STATUS %08h without lock before the input turned over", value));
    polarity = value[3];
    tone_phase += 3.141592653589793;
    turn_edge = sclk_edge;
    unlocked = 1'b0;
    forever begin
      run_cycles(200);
      read_top(TONE_STATUS, value);
      if (!value[0]) begin
        unlocked = 1'b1;
      end else if (unlocked) begin
        break;
      end
      if (sclk_edge - turn_edge > 20000) begin
        fail($sformatf("tone loop not locked again 20000 cycles after the input turned over (unlocked %0d)", unlocked));
        break;
      end
    end
    $display("  locked again within %0d cycles, polarity bit %0d before and %0d after", sclk_edge - turn_edge,
             polarity, value[3]);
    if (value[0] && value[3] == polarity) fail("polarity bit unchanged after the input turned over");
  endtask

  // ---------------------------------------------------------------------------
  // Polarity vote and slot period, and the event counters past 4,096
  // ---------------------------------------------------------------------------

  // The loop votes once on each valid slot and decides after 64 votes
  // (specification, Lock). Lane 0 carries a constant level of one sign and
  // the oscillator, with a frequency word of +1.0 and its four gains off,
  // keeps x1 at TONE_INIT of the other sign for the whole round, so every
  // vote disagrees and the polarity bit must turn over on the 64th valid slot
  // after the run bit lands, and not before. Slots come every UPD_PERIOD
  // cycles from the run bit, so the bit may not read 1 in an answer that
  // comes before 63 periods after the run write started, and must read 1 in
  // a read that starts 64 periods and a few cycles after that write was
  // answered. At UPD_PERIOD 200 this also times the slot counter's upper
  // bits, which no shorter period loads.
  task automatic vote_round(input int period);
    logic [31:0] value;
    int write_start;
    int write_answer;
    int earliest;
    int latest;
    int read_start;
    int toggled;
    $display("vote: UPD_PERIOD %0d, every vote against the oscillator's sign", period);
    top_write(TOP_CTRL, 32'h0);
    run_cycles(40);
    top_write(TOP_UPD_PERIOD, 32'(period));
    top_write(TONE_FREQ, 32'h7FFF_FFFF);
    top_write(TONE_AMP, 32'h0);
    top_write(TONE_INIT, 32'd52000);
    top_write(TONE_GAIN, 32'h7F1F_1F1F);
    read_top(TONE_STATUS, value);
    if (value[3:0] != 4'b0000) fail($sformatf("TONE_STATUS %08h with the run bit clear", value));
    write_start = sclk_edge;
    top_write(TOP_CTRL, CTRL_RUN);
    write_answer = sclk_edge;
    earliest = write_start + 63 * period;
    latest = write_answer + 64 * period + 12;
    toggled = -1;
    while (toggled < 0) begin
      read_start = sclk_edge;
      read_top(TONE_STATUS, value);
      if (value[3]) begin
        toggled = sclk_edge;
        if (toggled < earliest)
          fail($sformatf("polarity bit set by edge %0d, %0d edges after the run write started, before 63 slots of %0d",
                         toggled, toggled - write_start, period));
      end else if (read_start > latest) begin
        fail($sformatf("polarity bit still clear in a read from edge %0d, %0d edges after the run write was answered",
                       read_start, read_start - write_answer));
        break;
      end
    end
    if (toggled >= 0)
      $display("  polarity bit set, read at %0d edges after the run write started (63 periods: %0d, 64 periods: %0d)",
               toggled - write_start, 63 * period, 64 * period);

    // With the sign turned over every vote agrees, so the bit must stay set.
    run_cycles(3 * 64 * period);
    read_top(TONE_STATUS, value);
    if (!value[3]) fail($sformatf("polarity bit clear again after three more rounds at UPD_PERIOD %0d", period));
    top_write(TOP_CTRL, 32'h0);
    read_top(TONE_STATUS, value);
    if (value[3]) fail($sformatf("polarity bit %08h still set with the run bit clear", value));
  endtask

  task automatic run_vote();
    stim_kind = STIM_TONE;
    foreach (lane_source[lane]) begin
      lane_source[lane] = LANE_LEVEL;
      lane_level[lane] = (lane == 0) ? -1600 : 100 * lane;
    end
    vote_round(4);
    vote_round(200);
    top_write(TOP_UPD_PERIOD, 32'd4);
    run_cycles(100);
  endtask

  // Every lane takes 4,096 grants and more (one each 32 cycles at UPD_PERIOD
  // 4, so 131,072 cycles of grants under lock), which carries the lanes'
  // GRANTS_TAKEN and UPDATES_DONE past bit 12. Grants go round the lanes on
  // every slot, so each lane's grants are an eighth of SLOTS_GRANTED, rounded
  // either way, and with every sample valid and no table access none drops.
  task automatic run_counters();
    int grants = 4096 + 32;
    int cycles;
    logic [31:0] value;
    int taken[LANES];
    int dropped[LANES];
    int updates[LANES];
    int sum_taken;
    int sum_dropped;
    int sum_updates;
    int slots;
    int signs;
    $display("counters: %0d grants a lane under lock at UPD_PERIOD 4", grants);
    set_converter(1'b1, no_skew);
    tone_amplitude = 0.8 * 2048.0;
    tone_noise = 1.0;
    stim_kind = STIM_TONE;
    start_tone(0.3275, 4, 0.8, CTRL_WINDOW | CTRL_ADAPT);
    wait_lock(40000, cycles);
    run_cycles(grants * 32);
    top_write(TOP_CTRL, CTRL_RUN);
    run_cycles(64);
    read_top(TONE_STATUS, value);
    if (!value[0]) fail($sformatf("TONE_STATUS %08h: lock lost during the grants", value));
    sum_taken = 0;
    sum_dropped = 0;
    sum_updates = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane(lane, LANE_GRANTS_TAKEN, value);
      taken[lane] = int'(value);
      read_lane(lane, LANE_GRANTS_DROPPED, value);
      dropped[lane] = int'(value);
      read_lane(lane, LANE_UPDATES_DONE, value);
      updates[lane] = int'(value);
      $display("  lane %0d: %0d grants taken, %0d dropped, %0d updates", lane, taken[lane], dropped[lane], updates[lane]);
      sum_taken += taken[lane];
      sum_dropped += dropped[lane];
      sum_updates += updates[lane];
      if (taken[lane] < 4096)
        fail($sformatf("lane %0d took %0d grants, fewer than the 4,096 this run must reach", lane, taken[lane]));
      if (dropped[lane] != 0) fail($sformatf("lane %0d dropped %0d grants with every sample valid", lane, dropped[lane]));
      if (updates[lane] > taken[lane] || updates[lane] < taken[lane] - 8)
        fail($sformatf("lane %0d applied %0d updates for %0d grants", lane, updates[lane], taken[lane]));
    end
    read_top(TOP_SLOTS_GRANTED, value);
    slots = int'(value);
    read_top(TOP_SIGNS_SENT, value);
    signs = int'(value);
    $display("  SLOTS_GRANTED %0d, SIGNS_SENT %0d", slots, signs);
    if (slots != sum_taken + sum_dropped)
      fail($sformatf("SLOTS_GRANTED %0d, lanes took %0d and dropped %0d", slots, sum_taken, sum_dropped));
    for (int lane = 0; lane < LANES; lane++) begin
      if (8 * (taken[lane] + dropped[lane]) < slots - 7 || 8 * (taken[lane] + dropped[lane]) > slots + 7)
        fail($sformatf("lane %0d saw %0d grants of %0d slots granted round the eight lanes", lane,
                       taken[lane] + dropped[lane], slots));
    end
    if (signs < sum_updates || signs > slots) fail($sformatf("SIGNS_SENT %0d against %0d updates", signs, sum_updates));
  endtask

  // ---------------------------------------------------------------------------
  // Resets against a busy stream, and slots at the edges of a valid run
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [3:0] opcode;
    logic [3:0] target;
    logic [10:0] address;
    logic [31:0] data;
    logic [31:0] answer;
  } packet_t;

  function automatic packet_t lane_packet(logic [3:0] opcode, int lane, logic [10:0] address, logic [31:0] data);
    packet_t packet;
    packet.opcode = opcode;
    packet.target = 4'(lane);
    packet.address = address;
    packet.data = data & lane_write_mask(address);
    packet.answer = (opcode == OP_READ) ? shadow_reg[lane][address - 11'h400] : 32'h0;
    return packet;
  endfunction

  function automatic packet_t top_packet(logic [10:0] address, logic [31:0] answer);
    packet_t packet;
    packet.opcode = OP_READ;
    packet.target = TARGET_TOP;
    packet.address = address;
    packet.data = 32'h0;
    packet.answer = answer;
    return packet;
  endfunction

  function automatic logic [31:0] answer_header(packet_t packet);
    return {packet.opcode, packet.target, STATUS_OK, 9'd0, packet.address};
  endfunction

  // flatten packets into request words and expected response words
  function automatic void stream_of(packet_t packets[$], ref logic [31:0] words[$], ref int owner[$],
                                    ref logic [31:0] answers[$]);
    words.delete();
    owner.delete();
    answers.delete();
    foreach (packets[index]) begin
      words.push_back(header(packets[index].opcode, packets[index].target, packets[index].address));
      owner.push_back(index);
      if (packets[index].opcode == OP_WRITE) begin
        words.push_back(packets[index].data);
        owner.push_back(index);
      end
      answers.push_back(answer_header(packets[index]));
      answers.push_back(packets[index].answer);
    end
  endfunction

  // One crst_n pulse of width cclk cycles, starting delay cycles after the
  // first header of a stream that offers a word in every cycle. The stream
  // restarts at the header of a fresh packet in the cycle after crst_n
  // falls, and a word taken before the reset ends is offered again.
  // Cycle j is the cclk cycle after the j-th negative edge of the round, so a
  // value seen in cycle fall + k was set by the k-th edge after crst_n fell.
  task automatic crst_round(input int round, input int delay, input int width, input real phase, input bit stalled,
                            input int gap);
    packet_t old_packets[$];
    packet_t new_packets[$];
    logic [31:0] old_words[$];
    logic [31:0] new_words[$];
    logic [31:0] old_answers[$];
    logic [31:0] new_answers[$];
    int old_owner[$];
    int new_owner[$];
    logic [31:0] got_words[$];
    int got_cycles[$];
    bit data_taken[$];
    bit answered[$];
    int lane_a;
    int lane_b;
    int lane_c;
    int lane_d;
    int position;
    int j;
    int fall;
    int rise;
    int first_header;
    int ready_from;
    int header_taken;
    int index;
    int pre_count;
    int hold_until;
    bit cut_write;
    bit late_data;
    bit offered;
    string note;
    logic [31:0] value;
    logic [31:0] previous;

    lane_a = round % LANES;
    lane_b = (round + 3) % LANES;
    lane_c = (round + 5) % LANES;
    lane_d = (round + 6) % LANES;

    // packets before the reset: reads, and writes to STEP_B, which no read in the round touches
    old_packets.push_back(lane_packet(OP_READ, lane_a, LANE_STEP_A, 32'h0));
    old_packets.push_back(lane_packet(OP_WRITE, lane_b, LANE_STEP_B, 32'h0102_0300 + 32'(round)));
    old_packets.push_back(top_packet(TOP_ID, ID_VALUE));
    old_packets.push_back(lane_packet(OP_WRITE, lane_c, LANE_STEP_B, 32'h0403_0200 + 32'(round)));
    old_packets.push_back(lane_packet(OP_READ, lane_d, LANE_STEP_C, 32'h0));
    old_packets.push_back(lane_packet(OP_READ, lane_b, LANE_STEP_A, 32'h0));

    // packets after it: a read, then a write and its read-back
    new_packets.push_back(lane_packet(OP_READ, lane_d, LANE_STEP_A, 32'h0));
    new_packets.push_back(lane_packet(OP_WRITE, lane_a, LANE_STEP_C, 32'h0000_0300 + 32'(round % 31)));
    new_packets.push_back(lane_packet(OP_READ, lane_a, LANE_STEP_C, 32'h0));
    new_packets[2].answer = new_packets[1].data;

    stream_of(old_packets, old_words, old_owner, old_answers);
    stream_of(new_packets, new_words, new_owner, new_answers);
    foreach (old_packets[index]) begin
      data_taken.push_back(1'b0);
      answered.push_back(1'b0);
    end

    cfg.hold_response = stalled;
    cfg.forget_responses();
    hold_until = -1;
    cut_write = 1'b0;
    position = 0;
    fall = -1;
    rise = -1;
    first_header = -1;
    ready_from = -1;
    header_taken = -1;
    j = 0;
    forever begin
      @(negedge cclk);
      #(0.01);
      j++;

      // a response word that moves on the coming edge
      if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
        got_words.push_back(cfg_out_data);
        got_cycles.push_back(j);
      end

      // ready from the third edge after crst_n falls to the second after it rises
      if (fall >= 0 && j >= fall + 3 && (rise < 0 || j <= rise + 2) && cfg_in_ready !== 1'b0)
        fail($sformatf("crst_ready round %0d: cfg_in_ready %b in cycle %0d after crst_n fell (rose after %0d)",
                       round, cfg_in_ready, j - fall, rise < 0 ? -1 : rise - fall));
      if (rise >= 0 && j > rise + 2 && ready_from < 0 && cfg_in_ready === 1'b1) ready_from = j;

      // offer a word for the coming edge
      offered = 1'b0;
      late_data = position > 0 && position < old_words.size() && old_owner[position - 1] == old_owner[position];
      if ((fall < 0 || j <= fall) && late_data && j < hold_until) begin
        cfg.drive(1'b0, 32'h0);
      end else if (fall < 0 || j <= fall) begin
        if (position < old_words.size()) begin
          cfg.drive(1'b1, old_words[position]);
          offered = 1'b1;
        end else begin
          cfg.drive(1'b0, 32'h0);
        end
      end else begin
        if (position < new_words.size()) begin
          cfg.drive(1'b1, new_words[position]);
          offered = 1'b1;
        end else begin
          cfg.drive(1'b0, 32'h0);
        end
      end

      // follow the word that moves on the coming edge
      if (offered && cfg_in_ready === 1'b1) begin
        if (fall < 0 || j <= fall) begin
          if (position == 0) first_header = j;
          if (position > 0 && old_owner[position - 1] == old_owner[position])
            data_taken[old_owner[position]] = 1'b1;
          else if (old_packets[old_owner[position]].opcode == OP_WRITE)
            hold_until = j + gap;
          position++;
        end else if (rise >= 0 && j > rise + 2) begin
          if (position == 0) begin
            header_taken = j;
            if (j != ready_from)
              fail($sformatf("crst_ready round %0d: header taken in cycle %0d, ready from cycle %0d", round, j - rise,
                             ready_from - rise));
          end
          position++;
        end
      end

      // crst_n edges, a fraction of a cycle after this negative edge
      if (fall < 0 && first_header >= 0 && j == first_header + delay) begin
        #(phase * cclk_period - 0.01);
        crst_n = 1'b0;
        fall = j;
        cut_write = position > 0 && position < old_words.size() && old_owner[position - 1] == old_owner[position];
        position = 0;
      end else if (fall >= 0 && rise < 0 && j == fall + width) begin
        #(phase * cclk_period - 0.01);
        crst_n = 1'b1;
        rise = j;
        cfg.hold_response = 1'b0;
      end

      // end once the last answer has had time to be followed by a stray word
      if (rise >= 0 && got_words.size() > 0 && got_cycles[got_cycles.size() - 1] >= fall + 3) begin
        index = 0;
        foreach (got_cycles[k]) if (got_cycles[k] >= fall + 3) index++;
        if (index >= new_answers.size() && j > got_cycles[got_cycles.size() - 1] + 40) break;
      end
      if (fall >= 0 && j > fall + width + 300) break;
      if (fall < 0 && j > 400) begin
        fail($sformatf("crst_ready round %0d: the stream never started", round));
        break;
      end
    end
    cfg.drive(1'b0, 32'h0);

    if (rise >= 0 && ready_from < 0) fail($sformatf("crst_ready round %0d: cfg_in_ready never rose after crst_n", round));
    else if (ready_from - rise > 8)
      fail($sformatf("crst_ready round %0d: cfg_in_ready rose %0d cycles after crst_n", round, ready_from - rise));
    if (header_taken < 0) fail($sformatf("crst_ready round %0d: no header taken after crst_n", round));

    // words that moved before the reset took hold answer the packets in order, the last one perhaps cut
    pre_count = 0;
    foreach (got_cycles[k]) if (got_cycles[k] < fall + 3) pre_count++;
    for (int k = 0; k < pre_count; k++) begin
      if (k >= old_answers.size() || got_words[k] !== old_answers[k]) begin
        fail($sformatf("crst_ready round %0d: response word %0d before the reset %08h, expected %08h", round, k,
                       got_words[k], k < old_answers.size() ? old_answers[k] : 32'hX));
        break;
      end
      if (k % 2 == 1) answered[k / 2] = 1'b1;
    end

    // words after it answer exactly the packets sent after it
    for (int k = pre_count; k < got_words.size(); k++) begin
      if (k - pre_count >= new_answers.size()) begin
        fail($sformatf("crst_ready round %0d: stray response word %08h after the reset", round, got_words[k]));
      end else if (got_words[k] !== new_answers[k - pre_count]) begin
        fail($sformatf("crst_ready round %0d: response word %0d after the reset %08h, expected %08h", round,
                       k - pre_count, got_words[k], new_answers[k - pre_count]));
      end
    end
    if (got_words.size() - pre_count < new_answers.size())
      fail($sformatf("crst_ready round %0d: %0d of %0d response words after the reset", round,
                     got_words.size() - pre_count, new_answers.size()));
    note = stalled ? ", responses held" : "";
    if (gap > 0) note = $sformatf(", data words %0d cycles late", gap);
    if (cut_write) note = {note, ", a write cut before its data word"};
    $display("  round %0d: crst_n %0d cycles after the first header for %0d cycles%s: %0d words before it, ready after %0d",
             round, delay, width, note, pre_count, ready_from - rise);

    // A write that was answered landed, one whose data word was not taken
    // did not, and one in between may have landed or not.
    cfg.forget_responses();
    shadow_write(lane_a, LANE_STEP_C, new_packets[1].data);
    foreach (old_packets[index]) begin
      if (old_packets[index].opcode != OP_WRITE) continue;
      previous = shadow_reg[old_packets[index].target][LANE_STEP_B - 11'h400];
      cfg.read(old_packets[index].target, LANE_STEP_B, value, STATUS_OK);
      if (answered[index] || !data_taken[index]) begin
        if (value !== (answered[index] ? old_packets[index].data : previous))
          fail($sformatf("crst_ready round %0d: STEP_B of lane %0d %08h after a write %s", round, old_packets[index].target,
                         value, answered[index] ? "that was answered" : "whose data word was not taken"));
      end else if (value !== old_packets[index].data && value !== previous) begin
        fail($sformatf("crst_ready round %0d: STEP_B of lane %0d %08h, neither the cut write nor the value before it",
                       round, old_packets[index].target, value));
      end
      shadow_write(old_packets[index].target, LANE_STEP_B, value);
    end
  endtask

  // crst_n pulses of several widths and phases against a busy stream
  task automatic run_crst_ready();
    int widths[5] = '{4, 5, 6, 9, 16};
    real phases[5] = '{0.08, 0.19, 0.29, 0.38, 0.13};
    $display("crst_ready: traffic with configured coefficients");
    load_random_coefficients(4, 1);
    settle_exact();
    stim_kind = STIM_RANDOM;
    run_cycles(100);
    $display("crst_ready: crst_n swept across the stream, responses taken at once");
    for (int round = 0; round < 25; round++)
      crst_round(round, round, widths[(2 * round + round / 5) % 5], phases[(3 * round + 1) % 5], 1'b0, 0);
    $display("crst_ready: crst_n swept across the stream, responses held through the reset");
    for (int round = 25; round < 50; round++)
      crst_round(round, round - 25, widths[(2 * round + round / 5) % 5], phases[(3 * round + 1) % 5], 1'b1, 0);
    $display("crst_ready: crst_n swept across the stream, each data word 10 cycles after its header");
    for (int round = 50; round < 75; round++)
      crst_round(round, round - 50, widths[(2 * round + round / 5) % 5], phases[(3 * round + 1) % 5], 1'b0, 10);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_check(lane, LANE_STEP_A);
      lane_check(lane, LANE_STEP_B);
      lane_check(lane, LANE_STEP_C);
      lane_check(lane, LANE_GAIN_ACC);
    end
    cfg.expect_silence(20);
  endtask

  // One crst_n pulse while a table access of lane 3 may wait behind an
  // update, followed by an access of lane 5 that must get its own answer.
  localparam logic [10:0] STALE_ENTRY_3 = 11'h1E1;
  localparam logic [10:0] STALE_ENTRY_5 = 11'h3E6;
  int stale_answers[3];
  int stale_rounds = 0;

  task automatic crst_stale_round(input int delay, input bit write, input real width_ns, input real phase);
    logic [31:0] words[$];
    logic [31:0] next[$];
    logic [31:0] early[$];
    logic [31:0] late[$];
    logic [31:0] word;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] fresh;
    logic [31:0] answer[2];
    bit accepted;
    bit got;
    int fall_cycle;

    // start the lane 3 access
    cfg.forget_responses();
    previous = shadow_acc[3][STALE_ENTRY_3];
    stale_rounds++;
    fresh = {16'(16'h3A00 + stale_rounds), 16'(16'h1200 + delay)};
    words = '{header(write ? OP_WRITE : OP_READ, 4'd3, STALE_ENTRY_3)};
    if (write) words.push_back(fresh);
    value = {16'(16'h5C00 + stale_rounds), 16'(16'h4300 + delay)};
    next = '{header(write ? OP_WRITE : OP_READ, 4'd5, STALE_ENTRY_5)};
    if (write) next.push_back(value);
    cfg.send(words, 100, accepted);

    // Pulse crst_n, and offer the lane 5 access from the edge on which the
    // reset takes hold, so that it is taken in the first cycle of ready.
    repeat (delay) @(negedge cclk);
    #(cclk_period * phase);
    crst_n = 1'b0;
    fall_cycle = cfg.cycle;
    fork
      begin
        #(width_ns);
        crst_n = 1'b1;
      end
      begin
        while (cfg.cycle < fall_cycle + 3) @(posedge cclk);
        cfg.send(next, 200, accepted);
      end
    join

    // Words that moved up to the third cclk edge after crst_n fell answer
    // lane 3, and the next two answer lane 5. The monitor records no word
    // while crst_n is low, so the data word of lane 3 can be recorded alone.
    forever begin
      cfg.receive(1000, word, got);
      if (!got) break;
      if (cfg.last_receive_cycle < fall_cycle + 3) early.push_back(word);
      else late.push_back(word);
      if (late.size() == 2) break;
    end
    answer[0] = {words[0][31:24], STATUS_OK, 9'd0, STALE_ENTRY_3};
    answer[1] = write ? 32'h0 : previous;
    foreach (early[index]) begin
      if (early[index] !== answer[index]
          && !(index == 0 && early.size() == 1 && early[0] === answer[1]))
        fail($sformatf("crst_stale delay %0d: response word %08h to the lane 3 access, expected %08h", delay,
                       early[index], answer[index]));
    end
    if (early.size() > 2) fail($sformatf("crst_stale delay %0d: %0d response words to one access", delay, early.size()));
    else stale_answers[early.size()]++;
    answer[0] = {next[0][31:24], STATUS_OK, 9'd0, STALE_ENTRY_5};
    answer[1] = write ? 32'h0 : shadow_acc[5][STALE_ENTRY_5];
    if (late.size() < 2) fail($sformatf("crst_stale delay %0d: %0d response words to the lane 5 access", delay, late.size()));
    foreach (late[index]) begin
      if (late[index] !== answer[index])
        fail($sformatf("crst_stale delay %0d: response word %08h to the lane 5 access, expected %08h", delay, late[index],
                       answer[index]));
    end

    // a write lands before it is answered, and the cut one lands or not
    if (write) begin
      shadow_write(5, STALE_ENTRY_5, value);
      lane_check(5, STALE_ENTRY_5);
      cfg.read(4'd3, STALE_ENTRY_3, value, STATUS_OK);
      if (value !== previous && value !== fresh)
        fail($sformatf("crst_stale delay %0d: lane 3 word %08h, neither the cut write %08h nor %08h", delay, value,
                       fresh, previous));
      shadow_write(3, STALE_ENTRY_3, value);
    end
    cfg.expect_silence(30);
  endtask

  // crst_n while a table access waits behind an update
  task automatic run_crst_stale();
    real widths[3] = '{5.0, 7.5, 12.5};
    real forced;
    real nominal_period;
    int cycles;
    int start;
    int shortest;
    int longest;
    logic [31:0] value;

    if ($value$plusargs("crst_ns=%f", forced)) begin
      foreach (widths[index]) widths[index] = forced;
      $display("crst_stale: crst_n pulses of %0.2f ns", forced);
    end

    $display("crst_stale: updates on every lane with frozen steps, table words of lanes 3 and 5 set");
    set_converter(1'b0, no_skew);
    tone_amplitude = 0.6 * 2048.0;
    tone_noise = 1.0;
    stim_kind = STIM_TONE;
    lane_write(3, STALE_ENTRY_3, 32'h3A3A_1234);
    lane_write(5, STALE_ENTRY_5, 32'h5B5B_4321);
    lane_write(3, LANE_TAU, 32'h0000_0333);
    lane_write(5, LANE_TAU, 32'h0000_0555);
    start_tone(0.9775, 4, 0.6, CTRL_WINDOW | CTRL_ADAPT);
    wait_lock(40000, cycles);
    settle_exact();

    // The table words sit in segments that the tone never reaches, so the
    // words and the frozen steps leave every corrected word exact.
    $display("crst_stale: lane 3 table reads wait behind its updates");
    shortest = 1000;
    longest = 0;
    for (int round = 0; round < 16; round++) begin
      run_cycles(3 + 7 * round % 29);
      lane_check(3, STALE_ENTRY_3);
      cycles = cfg.last_receive_cycle - cfg.last_accept_cycle;
      if (cycles < shortest) shortest = cycles;
      if (cycles > longest) longest = cycles;
    end
    $display("  lane 3 table reads answered in %0d to %0d cclk cycles", shortest, longest);
    if (longest - shortest < 3) fail("no lane 3 table read waited behind an update");

    $display("crst_stale: crst_n 0 to 25 cclk cycles after a lane 3 table read, then a lane 5 read");
    for (int write = 0; write < 2; write++) begin
      if (write) $display("crst_stale: crst_n 0 to 25 cclk cycles after a lane 3 table write, then a lane 5 write");
      foreach (stale_answers[index]) stale_answers[index] = 0;
      for (int delay = 0; delay <= 25; delay++)
        crst_stale_round(delay, write[0], widths[(delay + write) % 3], 0.11 + 0.07 * (delay % 5));
      $display("  lane 3 access cut by the reset %0d times, its answer cut %0d times, answered %0d times",
               stale_answers[0], stale_answers[1], stale_answers[2]);
    end

    // The old access ends latest when it waited for a whole update, so a
    // reset at once after its header lets the lane 5 access start first.
    $display("crst_stale: crst_n at once after a lane 3 access, at 16 phases of its update");
    for (int round = 0; round < 16; round++) begin
      run_cycles(1 + 5 * round % 32);
      crst_stale_round(0, round[0], widths[0], 0.05 + 0.02 * round);
    end

    // After a crst_n pulse that falls just after a rising cclk edge the
    // configuration side drops its request as late as it can, so the sample
    // side leaves its reset closest to the fall of the synchronized request.
    // The rounds meet both sclk phases of that edge, since sclk moves half a
    // period against each cclk period.
    $display("crst_stale: crst_n falling just after a rising cclk edge");
    for (int round = 0; round < 8; round++)
      crst_stale_round(2 + round, round[1], widths[0], 0.52 + 0.025 * round);

    // With sclk at 2 ns a lane 3 access that waits behind a whole update
    // outlasts a crst_n pulse and the lane 5 request that follows it, so the
    // lane 5 request reaches the sample side while the register bus still
    // carries the lane 3 access. The crossing must hold it until the bus is
    // free, and it must then be answered with its own data.
    $display("crst_stale: sclk at 2 ns, crst_n 0 to 12 cclk cycles and at once after a lane 3 access");
    nominal_period = sclk_period;
    sclk_period = 2.0 * nominal_period;
    repeat (4) @(negedge sclk);
    for (int write = 0; write < 2; write++) begin
      foreach (stale_answers[index]) stale_answers[index] = 0;
      for (int delay = 0; delay <= 12; delay++)
        crst_stale_round(delay, write[0], widths[(delay + write) % 3], 0.11 + 0.07 * (delay % 5));
      $display("  %s: lane 3 access cut by the reset %0d times, its answer cut %0d times, answered %0d times",
               write ? "writes" : "reads", stale_answers[0], stale_answers[1], stale_answers[2]);
    end
    for (int round = 0; round < 64; round++) begin
      run_cycles(1 + 5 * round % 32);
      crst_stale_round(3 + round / 16, round[0], widths[0], 0.05 + 0.02 * (round % 16));
    end
    sclk_period = nominal_period;
    repeat (4) @(negedge sclk);

    read_top(TOP_STATUS, value);
    if (value[2:0] != 3'b111) fail($sformatf("STATUS %08h at the end, expected lock and upd_enable", value));
    read_lane(3, LANE_GRANTS_TAKEN, value);
    $display("  lane 3 took %0d grants", value);
    if (value < 32'd40) fail($sformatf("lane 3 took only %0d grants", value));
    lane_check(3, LANE_TAU);
    lane_check(5, LANE_TAU);
  endtask

  // A write header, then srst_n from fall cclk cycles after it until hold
  // cycles after it. The data word, which reads as a write of GAIN_ACC to all
  // lanes, is offered offer cycles after the header, or never when offer is
  // negative. The network offers the next header as soon as it may.
  localparam logic [31:0] LOOKALIKE = {OP_WRITE, TARGET_ALL, 13'd0, LANE_GAIN_ACC};

  task automatic srst_packet_round(input int lane, input int fall, input int offer, input int hold);
    logic [31:0] words[$];
    logic [31:0] head;
    logic [31:0] next;
    logic [31:0] first;
    logic [31:0] second;
    bit accepted;
    bit got;
    int header_cycle;
    int answer_cycle;
    int last_wait;
    logic [3:0] expected;

    head = header(OP_WRITE, 4'(lane), LANE_TAU);
    next = header(OP_READ, 4'(lane), LANE_GAIN_ACC);
    expected = (offer < 0) ? STATUS_TIMEOUT : STATUS_ABORTED;
    cfg.forget_responses();
    words = '{head};
    cfg.send(words, 100, accepted);
    header_cycle = cfg.last_accept_cycle;
    last_wait = (offer < 0) ? PACKET_TIMEOUT - 1 : offer;

    fork
      // cfg_in_ready stays high while the parser waits for the data word
      begin
        while (cfg.cycle < header_cycle + last_wait) begin
          @(negedge cclk);
          #(0.01);
          if (cfg_in_ready !== 1'b1) begin
            fail($sformatf("srst_packet: cfg_in_ready low %0d cclk cycles after a write header", cfg.cycle - header_cycle));
            break;
          end
        end
      end

      // srst_n, held past the timeout
      begin
        while (cfg.cycle < header_cycle + fall) @(negedge cclk);
        assert_sample_reset();
        while (cfg.cycle < header_cycle + hold) @(negedge cclk);
        release_sample_reset();
      end

      // The network holds the data word until it is taken, which must be at
      // once, and offers the next header right after it.
      begin
        if (offer >= 0) begin
          while (cfg.cycle < header_cycle + offer - 1) @(negedge cclk);
          words = '{LOOKALIKE};
          cfg.send(words, 3000, accepted);
          if (!accepted || cfg.last_accept_cycle != header_cycle + offer + 1)
            fail($sformatf("srst_packet: data word offered %0d cycles after the header taken %0d cycles later", offer,
                           cfg.last_accept_cycle - header_cycle - offer - 1));
        end
        cfg.receive(PACKET_TIMEOUT + 100, first, got);
        answer_cycle = cfg.last_receive_cycle;
        cfg.receive(100, second, got);
        if (!got) begin
          fail("srst_packet: no response to the write");
        end else begin
          cfg.check_response(head, first, second);
          if (first[23:20] != expected)
            fail($sformatf("srst_packet: write with srst_n %0d and data %0d cycles after the header: status %0d, expected %0d",
                           fall, offer, first[23:20], expected));
          if (offer < 0 && (answer_cycle - header_cycle < PACKET_TIMEOUT || answer_cycle - header_cycle > PACKET_TIMEOUT + 16))
            fail($sformatf("srst_packet: timeout answered %0d cycles after the header", answer_cycle - header_cycle));
        end
        words = '{next};
        cfg.send(words, 3000, accepted);
      end
    join

    // the next header is a header, and the data word changed nothing
    cfg.receive(1000, first, got);
    cfg.receive(100, second, got);
    if (!got) begin
      fail("srst_packet: no response to the header after the write");
    end else begin
      cfg.check_response(next, first, second);
      if (first[23:20] != STATUS_OK || second !== 32'h4000_0000)
        fail($sformatf("srst_packet: read after the write answered %08h %08h", first, second));
    end
    $display("  srst_n %0d to %0d cycles after the header, data word %s: status %0d", fall, hold,
             offer < 0 ? "never sent" : $sformatf("%0d cycles after it", offer), expected);
    for (int other = 0; other < LANES; other++) lane_check(other, LANE_GAIN_ACC);
    lane_check(lane, LANE_TAU);
    cfg.expect_silence(10);
  endtask

  // srst_n between a write header and its data word, longer than the timeout
  task automatic run_srst_packet();
    int falls[8] = '{1, 1, 1, 3, 20, 100, 200, 245};
    int offers[8] = '{4, 40, 250, 4, 21, 130, 201, 250};
    sb_mode = SB_EXACT;
    sb_exact_from = sclk_edge;
    stim_kind = STIM_RANDOM;
    $display("srst_packet: data word offered while srst_n is held past the timeout");
    foreach (falls[index]) srst_packet_round(index, falls[index], offers[index], 300);
    $display("srst_packet: data word never sent, srst_n held past the timeout and released before it");
    srst_packet_round(6, 2, -1, 300);
    srst_packet_round(1, 2, -1, 60);
  endtask

  // A read of a lane's STEP_B or of the top's UPD_PERIOD, written with a value
  // of its own just before, and srst_n falling delay ns after the header was
  // taken (no reset when delay is negative). The sample side keeps its read
  // data through the reset, so the answer is status 0 with the written value
  // or status 3, and never status 0 with other data.
  int srst_read_rounds = 0;
  real srst_read_header_phase = 0.0;

  // time since the last rising edge of sclk
  function automatic real sclk_phase_of(real moment);
    real shifted;
    shifted = moment - sclk_period / 2.0;
    return shifted - sclk_period * $floor(shifted / sclk_period);
  endfunction

  // wait for a falling edge of cclk within a quarter sclk period of a phase
  task automatic align_cclk(input real phase);
    real distance;
    do begin
      @(negedge cclk);
      distance = sclk_phase_of($realtime) - phase;
      distance = distance - sclk_period * $floor(distance / sclk_period + 0.5);
    end while (distance > 0.25 * sclk_period || distance < -0.25 * sclk_period);
  endtask

  task automatic srst_read_round(input bit top, input real phase, input real delay, output real answer_ns,
                                 output logic [3:0] status);
    logic [31:0] words[$];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;
    int lane;
    int cycles;
    bit accepted;
    bit got;

    // write the round's value
    srst_read_rounds++;
    lane = srst_read_rounds % LANES;
    if (top) begin
      value = 32'(5 + srst_read_rounds % 250);
      top_write(TOP_UPD_PERIOD, value);
      words = '{header(OP_READ, TARGET_TOP, TOP_UPD_PERIOD)};
    end else begin
      value = 32'h0001_0203 + 32'h0101_0101 * 32'(srst_read_rounds % 29);
      lane_write(lane, LANE_STEP_B, value);
      words = '{header(OP_READ, 4'(lane), LANE_STEP_B)};
    end

    // read it, with srst_n falling delay ns after the header edge
    align_cclk(phase);
    cfg.forget_responses();
    status = 4'hF;
    answer_ns = -1.0;
    got = 1'b0;
    fork
      cfg.send(words, 100, accepted);
      begin
        @(posedge cclk iff (cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1));
        srst_read_header_phase = sclk_phase_of($realtime);
        if (delay >= 0.0) begin
          #(delay - sclk_period * 0.31);
          assert_sample_reset();
          repeat (24) @(negedge sclk);
          if (cfg_in_ready !== 1'b0) fail("srst_read: cfg_in_ready high 24 cycles into srst_n");
          release_sample_reset();
        end
      end
      begin
        cfg.receive(1000, first, got);
        if (got) begin
          answer_ns = cclk_period * (cfg.last_receive_cycle - cfg.last_accept_cycle);
          cfg.receive(100, second, got);
        end
      end
    join

    // status 0 with the written value, or status 3
    if (!got) begin
      fail($sformatf("srst_read: no answer to %08h with srst_n %0.2f ns after it", words[0], delay));
    end else begin
      cfg.check_response(words[0], first, second);
      status = first[23:20];
      if (status == STATUS_OK && second !== value)
        fail($sformatf("srst_read: read %08h with srst_n %0.2f ns after it answered status 0 with %08h, expected %08h",
                       words[0], delay, second, value));
      else if (status != STATUS_OK && (delay < 0.0 || status != STATUS_ABORTED))
        fail($sformatf("srst_read: read %08h with srst_n %0.2f ns after it answered status %0d", words[0], delay,
                       status));
    end

    // the next read after the table clear finds the reset value
    if (delay >= 0.0) begin
      wait_ready(cycles);
      if (cycles >= 0 && (cycles < CLEAR_CYCLES || cycles > CLEAR_CYCLES + CLEAR_SLACK))
        fail($sformatf("srst_read: sample side ready %0d edges after srst_n rose", cycles));
      if (top) cfg.expect_read(TARGET_TOP, TOP_UPD_PERIOD, 32'h4);
      else lane_check(lane, LANE_STEP_B);
    end
  endtask

  // Sweep srst_n in quarter nanoseconds from 12 ns before the answer to 2 ns
  // after it, then in whole nanoseconds to 12 ns after it. Every fall is
  // 0.1 ns off the quarter grid, so that it never meets a cclk edge in the
  // same time step and the outcome does not hang on the simulator's order.
  task automatic srst_read_sweep(input bit top, input real phase, inout int answered, inout int aborted);
    real answer_ns;
    real ignored;
    real delay;
    real last_aborted;
    real first_answered;
    real header_phase;
    logic [3:0] status;
    int sweep_answered;
    int sweep_aborted;
    string name;

    srst_read_round(top, phase, -1.0, answer_ns, status);
    header_phase = srst_read_header_phase;
    sweep_answered = 0;
    sweep_aborted = 0;
    last_aborted = -1.0;
    first_answered = -1.0;
    for (int quarter = -48; quarter <= 48; quarter += (quarter < 8) ? 1 : 4) begin
      delay = answer_ns + 0.25 * quarter + 0.1;
      srst_read_round(top, phase, delay, ignored, status);
      if (status == STATUS_OK) begin
        sweep_answered++;
        if (first_answered < 0.0) first_answered = delay;
      end else if (status == STATUS_ABORTED) begin
        sweep_aborted++;
        last_aborted = delay;
      end
    end
    name = top ? "top UPD_PERIOD" : "lane STEP_B";
    $display("  %s, header %0.2f ns after sclk rises, answer %0.1f ns after it: %s", name, header_phase, answer_ns,
             $sformatf("status 0 %0d times (from %0.2f ns), status 3 %0d times (up to %0.2f ns)", sweep_answered,
                       first_answered, sweep_aborted, last_aborted));
    answered += sweep_answered;
    aborted += sweep_aborted;
  endtask

  // srst_n alone across the completion of a register read
  task automatic run_srst_read();
    real phase;
    int answered[2];
    int aborted[2];
    sb_mode = SB_EXACT;
    sb_exact_from = sclk_edge;
    stim_kind = STIM_RANDOM;
    foreach (answered[kind]) begin
      answered[kind] = 0;
      aborted[kind] = 0;
    end
    @(negedge cclk);
    phase = sclk_phase_of($realtime);

    // The second phase is half an sclk period and 0.11 ns later, so srst_n
    // meets sclk at eight points of its period over the two sweeps.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        cclk_stretch = 0.11;
        repeat (2) @(negedge cclk);
        phase = phase + 0.5 * sclk_period;
      end
      $display("srst_read: srst_n swept across a lane register read, cclk phase %0d", pass);
      srst_read_sweep(1'b0, phase, answered[0], aborted[0]);
      $display("srst_read: srst_n swept across a top register read, cclk phase %0d", pass);
      srst_read_sweep(1'b1, phase, answered[1], aborted[1]);
    end

    $display("srst_read: lane reads %0d answered, %0d aborted; top reads %0d answered, %0d aborted", answered[0],
             aborted[0], answered[1], aborted[1]);
    foreach (answered[kind]) begin
      if (answered[kind] == 0 || aborted[kind] == 0)
        fail($sformatf("srst_read: the %s sweep did not cross the completion", kind == 1 ? "top" : "lane"));
    end
  endtask

  // slots of lane 0 on the first and of lane 7 on the last vector of a run
  task automatic run_edge_grant();
    int cycles;
    logic [31:0] value;
    int taken;
    int dropped;
    int updates;
    int issued;
    $display("edge_grant: model case, lane 0's slots open runs and lane 7's close them");
    run_case_aligned("edges", 1, 40);
    if (case_first_mismatch >= 0 && !$test$plusargs("landing=")) begin
      $display("edge_grant: model case again at its best landing edge, with bounded reads");
      pulse_sample_reset(8);
      wait_ready(cycles);
      run_cycles(LATENCY + 8);
      run_case_aligned("edges", adapt_best_landing, adapt_best_landing);
    end

    $display("edge_grant: counters and coefficients from the ports");
    issued = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane(lane, LANE_GRANTS_TAKEN, value);
      taken = int'(value);
      read_lane(lane, LANE_GRANTS_DROPPED, value);
      dropped = int'(value);
      read_lane(lane, LANE_UPDATES_DONE, value);
      updates = int'(value);
      issued += taken + dropped;
      $display("  lane %0d: %0d grants taken, %0d dropped, %0d updates", lane, taken, dropped, updates);
      if (lane == 0 || lane == LANES - 1) begin
        if (taken != 0 || dropped != 0 || updates != 0)
          fail($sformatf("lane %0d saw %0d grants and applied %0d updates with a neighbour missing", lane,
                         taken + dropped, updates));
        for (int address = LANE_OFFSET_ACC; address <= LANE_C4_ACC; address++) begin
          read_lane(lane, 11'(address), value);
          if (value !== lane_reset_value(address - 11'h400))
            fail($sformatf("lane %0d register %03h moved to %08h", lane, address, value));
        end
      end else begin
        if (updates < 20) fail($sformatf("lane %0d applied only %0d updates", lane, updates));
        read_lane(lane, LANE_OFFSET_ACC, value);
        if (value == 32'h0) fail($sformatf("lane %0d offset did not move", lane));
      end
    end
    read_top(TOP_SLOTS_GRANTED, value);
    $display("  SLOTS_GRANTED %0d, grants seen by the lanes %0d", value, issued);
    if (int'(value) != issued) fail($sformatf("SLOTS_GRANTED %0d, but the lanes saw %0d grants", value, issued));
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  real sclk_nominal = 1.0;
  real cclk_nominal = 2.5;
  int run_errors_from = 0;
  longint total_cycles = 0;
  int total_outputs = 0;
  int total_words = 0;
  int total_requests = 0;
  string failed_runs[$];

  // Both clocks stop low between the runs of a list and start again at a
  // whole number of their common period, so that each run meets the clocks
  // on the phases it would have alone.
  bit clocks_held = 1'b1;
  bit sclk_parked = 1'b1;
  bit cclk_parked = 1'b1;

  initial forever begin
    sclk_parked = 1'b1;
    wait (!clocks_held);
    sclk_parked = 1'b0;
    do begin
      #(sclk_period / 2.0);
      sclk = ~sclk;
    end while (sclk || !clocks_held);
  end

  initial forever begin
    cclk_parked = 1'b1;
    wait (!clocks_held);
    cclk_parked = 1'b0;
    #(cclk_start);
    do begin
      cclk_half = cclk_period / 2.0 + cclk_stretch;
      cclk_stretch = 0.0;
      #(cclk_half);
      cclk = ~cclk;
    end while (cclk || !clocks_held);
  end

  // stop both clocks and wait for the next start of their common period
  task automatic stop_clocks();
    longint sclk_ps;
    longint cclk_ps;
    longint divisor;
    longint remainder;
    longint next;
    longint common_ps;
    longint now_ps;
    realtime now;
    clocks_held = 1'b1;
    wait (sclk_parked && cclk_parked);

    // find the common period in picoseconds
    sclk_ps = longint'(sclk_nominal * 1000.0);
    cclk_ps = longint'(cclk_nominal * 1000.0);
    divisor = cclk_ps;
    remainder = sclk_ps;
    while (remainder != 0) begin
      next = divisor % remainder;
      divisor = remainder;
      remainder = next;
    end
    common_ps = sclk_ps / divisor * cclk_ps;

    // Wait at least one common period with both clocks low. The time is read
    // into a variable first, because Verilator 5.046 drops the fraction of a
    // nanosecond from $realtime inside a cast.
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    #(real'((now_ps / common_ps + 2) * common_ps - now_ps) / 1000.0);
  endtask

  // Every setting that a run may change goes back to its value at time zero,
  // so that a run in a list sees the bench as it would alone.
  function automatic void bench_defaults();
    sclk_period = sclk_nominal;
    cclk_period = cclk_nominal;
    cclk_stretch = 0.0;
    sclk_edge = 0;
    srst_n = 1'b0;
    crst_n = 1'b0;
    adc_valid = 1'b0;
    adc_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    run_errors_from = errors + cfg.errors;
    cfg.defaults(seed);

    // converter model and stimulus
    stim_kind = STIM_IDLE;
    stim_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    gap_per_256 = 0;
    random_span = 4096;
    extreme_per_256 = 0;
    tone_amplitude = 1500.0;
    tone_frequency = 0.0371;
    tone_phase = 0.0;
    tone_dc = 0.0;
    tone_square = 0.0;
    tone_cube = 0.0;
    tone_noise = 0.0;
    tone_index = 0;
    foreach (lane_skew[lane]) begin
      lane_source[lane] = LANE_TONE;
      lane_level[lane] = 0;
      lane_skew[lane] = 0.0;
      lane_gain[lane] = 1.0;
      lane_offset[lane] = 0.0;
      hold_sample[lane] = 0;
    end
    hold_valid = 1'b0;
    probe_request = 1'b0;
    force_invalid = 1'b0;
    probe_edge = 0;
    foreach (in_valid[slot]) in_valid[slot] = 1'b0;
    foreach (in_sample[slot, lane]) in_sample[slot][lane] = 0;
    valid_vectors = 0;

    // model cases
    case_input.delete();
    case_output.delete();
    case_writes.delete();
    case_reads.delete();
    case_starts.delete();
    case_length = 0;
    case_index = 0;
    case_start_edge = -1;
    case_begin_edge = 0;
    case_first_mismatch = -1;
    case_cycles_compared = 0;
    case_quiet = 1'b0;
    adapt_best_landing = -1;

    // shadow and scoreboard
    shadow_reset();
    sb_mode = SB_OFF;
    sb_phase = PHASE_STARTUP;
    sb_exact_from = 0;
    reset_fall_edge = 0;
    reset_rise_edge = 0;
    accept_from_edge = 0;
    first_valid_edge = -1;
    valid_fall_edge = -1;
    outputs_checked = 0;
    words_compared = 0;
    mismatches = 0;
    output_valid_count = 0;
    update_watch = 1'b0;
    watch_reset();
    foreach (watch_level[lane]) watch_level[lane] = 0;
    latency_measured = -1;
    clear_measured = -1;

    // counters of single runs
    stale_rounds = 0;
    foreach (stale_answers[index]) stale_answers[index] = 0;
    srst_read_rounds = 0;
    srst_read_header_phase = 0.0;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "correct";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", sclk_period)) sclk_period = 1.0;
    if (!$value$plusargs("cclk_ns=%f", cclk_period)) cclk_period = 2.5;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 200000;
    sclk_nominal = sclk_period;
    cclk_nominal = cclk_period;
    cclk_start = 0.37 + 0.11 * (seed % 7);
    $display("bench: run %s, sclk %0.3f ns, cclk %0.3f ns, seed %0d", test_name, sclk_period, cclk_period, seed);

    // split a list of runs at its commas
    begin
      int first;
      first = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          run_list.push_back(test_name.substr(first, index - 1));
          first = index + 1;
        end
      end
    end
    foreach (run_list[index]) begin
      if (!run_names.exists(run_list[index])) fail($sformatf("unknown run \"%s\" in %s", run_list[index], test_name));
    end
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    // each run from a fresh bench, reset and table clear
    foreach (run_list[index]) begin
      current_run = run_list[index];
      if (index > 0) begin
        $display("bench: run %s follows", current_run);
        stop_clocks();
      end
      bench_defaults();
      clocks_held = 1'b0;
      bring_up();
      measure_latency();
      if (index == 0) $display("FIGURE latency_cycles %0d", latency_measured);
      sb_mode = SB_VALID;
      -> run_start;
      @(run_end);
      run_cycles(LATENCY + 4);
      end_run();
    end

    finish_run();
  end

  // end a run that is still going after the watchdog's count of sclk cycles
  always @(posedge sclk) begin
    if (sclk_edge + 1 >= watchdog_cycles) begin
      $display("ERROR watchdog: run %s still going after %0d cycles", current_run, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // one process per run

  initial forever begin
    @(run_start);
    if (current_run == "correct") begin
      run_correct();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "gaps") begin
      run_gaps();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "saturate") begin
      run_saturate();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "regmap") begin
      run_regmap();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "packet") begin
      run_packet();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "srst") begin
      run_srst();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "crst") begin
      run_crst();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "workload") begin
      run_workload();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "table") begin
      run_table();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "adapt") begin
      run_adapt();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "skew") begin
      run_skew();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "tone") begin
      run_tone();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "crst_ready") begin
      run_crst_ready();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "crst_stale") begin
      run_crst_stale();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "srst_packet") begin
      run_srst_packet();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "edge_grant") begin
      run_edge_grant();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "srst_read") begin
      run_srst_read();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "vote") begin
      run_vote();
      -> run_end;
    end
  end

  initial forever begin
    @(run_start);
    if (current_run == "counters") begin
      run_counters();
      -> run_end;
    end
  end

  // counts of one run, taken before the next run clears them
  task automatic end_run();
    int run_errors;
    sb_mode = SB_OFF;
    cfg.checks_on = 1'b0;
    run_errors = errors + cfg.errors - run_errors_from;
    $display("bench: run %s: %0d output cycles checked, %0d words compared, %0d requests, %0d errors", current_run,
             outputs_checked, words_compared, cfg.requests, run_errors);
    if (run_errors != 0) failed_runs.push_back(current_run);
    total_cycles += sclk_edge;
    total_outputs += outputs_checked;
    total_words += words_compared;
    total_requests += cfg.requests;
  endtask

  task automatic finish_run();
    int total;
    string names;
    total = errors + cfg.errors;
    $display("bench: %0d output cycles checked, %0d words compared, %0d requests", total_outputs, total_words,
             total_requests);
    $display("FIGURE cycles %0d", total_cycles);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      names = "";
      foreach (failed_runs[index]) names = {names, index > 0 ? ", " : "", failed_runs[index]};
      $display("bench: %0d errors, failing runs: %s", total, names);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
