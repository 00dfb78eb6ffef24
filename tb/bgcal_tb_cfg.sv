// Configuration stream driver and monitor

`timescale 1ns/1ps

module bgcal_tb_cfg (
  input  logic        cclk,
  input  logic        crst_n,
  output logic        cfg_in_valid,
  output logic [31:0] cfg_in_data,
  input  logic        cfg_in_ready,
  input  logic        cfg_out_valid,
  input  logic [31:0] cfg_out_data,
  output logic        cfg_out_ready
);

  import bgcal_pkg::*;
  import bgcal_tb_pkg::*;

  int errors = 0;
  int cycle = 0;
  int requests = 0;
  int stall_per_256 = 0;
  int unsigned stall_state = 32'h1234_5678;
  bit checks_on = 1'b0;
  bit hold_response = 1'b0;

  // response words in arrival order, with the cclk cycle of each
  logic [31:0] response_words[$];
  int response_cycles[$];
  int last_accept_cycle = 0;
  int last_receive_cycle = 0;

  // in-stream framing as the monitor sees it
  typedef enum int {FRAME_HEADER, FRAME_DATA, FRAME_WAIT_RESPONSE} frame_t;
  frame_t frame = FRAME_HEADER;
  int response_count = 0;
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  int crst_low_cycles = 0;
  int crst_high_cycles = 0;

  initial begin
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cfg cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge cclk) cycle <= cycle + 1;

  // drive the response ready
  always @(negedge cclk) begin
    if (hold_response) cfg_out_ready = 1'b0;
    else if (!crst_n || stall_per_256 == 0) cfg_out_ready = 1'b1;
    else cfg_out_ready = (next_random(stall_state) % 256) >= stall_per_256;
  end

  // watch both streams on the edge where words move
  always @(posedge cclk) begin
    if (!crst_n) begin
      crst_low_cycles++;
      crst_high_cycles = 0;
      frame = FRAME_HEADER;
      response_count = 0;
      held_valid = 1'b0;
    end else begin
      crst_high_cycles++;
      crst_low_cycles = 0;
    end

    // the parser is held in reset from the synchronizer's third edge on
    if (checks_on && !crst_n && crst_low_cycles > 3 && cfg_in_ready !== 1'b0)
      fail("cfg_in_ready high while crst_n is asserted");

    if (checks_on && crst_n && crst_high_cycles > 3) begin
      if (held_valid && cfg_out_valid !== 1'b1) fail("cfg_out_valid fell before the word was accepted");
      else if (held_valid && cfg_out_data !== held_data)
        fail($sformatf("cfg_out_data changed from %08h to %08h before acceptance", held_data, cfg_out_data));
      if (frame == FRAME_WAIT_RESPONSE && cfg_in_ready !== 1'b0)
        fail("cfg_in_ready high while a response is outstanding");
    end

    // record response words
    held_valid = cfg_out_valid === 1'b1 && cfg_out_ready !== 1'b1;
    held_data = cfg_out_data;
    if (crst_n && cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
      response_words.push_back(cfg_out_data);
      response_cycles.push_back(cycle);
      response_count++;
      if (response_count >= 2 && frame != FRAME_HEADER) frame = FRAME_HEADER;
    end

    // follow request framing
    if (crst_n && cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1) begin
      if (frame == FRAME_HEADER) begin
        response_count = 0;
        frame = (cfg_in_data[31:28] == OP_WRITE) ? FRAME_DATA : FRAME_WAIT_RESPONSE;
      end else begin
        frame = FRAME_WAIT_RESPONSE;
      end
    end
  end

  // send words back to back, each held until accepted
  task automatic send(input logic [31:0] words[$], input int limit, output bit accepted);
    int waited;
    accepted = 1'b1;
    foreach (words[index]) begin
      @(negedge cclk);
      cfg_in_valid = 1'b1;
      cfg_in_data = words[index];
      waited = 0;
      #(0.01);
      while (cfg_in_ready !== 1'b1) begin
        @(negedge cclk);
        #(0.01);
        waited++;
        if (waited > limit) begin
          fail($sformatf("word %08h not accepted within %0d cycles", words[index], limit));
          accepted = 1'b0;
          cfg_in_valid = 1'b0;
          return;
        end
      end
      @(posedge cclk);
      last_accept_cycle = cycle + 1;
    end
    @(negedge cclk);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
  endtask

  // drive the request stream directly, for runs that step it cycle by cycle
  function automatic void drive(input logic valid, input logic [31:0] data);
    cfg_in_valid = valid;
    cfg_in_data = data;
  endfunction

  // drop every response word recorded so far
  function automatic void forget_responses();
    response_words.delete();
    response_cycles.delete();
  endfunction

  // take the next response word, or time out
  task automatic receive(input int limit, output logic [31:0] word, output bit got);
    int waited;
    waited = 0;
    got = 1'b0;
    word = '0;
    while (response_words.size() == 0) begin
      @(negedge cclk);
      waited++;
      if (waited > limit) return;
    end
    word = response_words.pop_front();
    last_receive_cycle = response_cycles.pop_front();
    got = 1'b1;
  endtask

  // carry out one request and take its two-word response
  task automatic carry_out(input logic [3:0] opcode, input logic [3:0] target, input logic [10:0] address,
                         input logic [31:0] data, output logic [3:0] status, output logic [31:0] read_data);
    logic [31:0] words[$];
    logic [31:0] first;
    logic [31:0] second;
    bit accepted;
    bit got;
    status = 4'hF;
    read_data = '0;
    words.push_back(header(opcode, target, address));
    if (opcode == OP_WRITE) words.push_back(data);
    requests++;
    send(words, 4000, accepted);
    if (!accepted) return;
    receive(4000, first, got);
    if (!got) begin
      fail($sformatf("no response to %08h", words[0]));
      return;
    end
    receive(400, second, got);
    if (!got) begin
      fail($sformatf("second response word missing for %08h", words[0]));
      return;
    end
    check_response(words[0], first, second);
    status = first[23:20];
    read_data = second;
  endtask

  // Requests are queued to one process that carries them out, so that each
  // call site stays small.
  typedef struct {
    logic [3:0] opcode;
    logic [3:0] target;
    logic [10:0] address;
    logic [31:0] data;
  } job_t;

  job_t jobs[$];
  int jobs_issued = 0;
  int jobs_done = 0;
  logic [3:0] job_status = '0;
  logic [31:0] job_data = '0;

  event job_posted;
  event job_finished;

  initial begin
    job_t job;
    forever begin
      while (jobs.size() == 0) @(job_posted);
      job = jobs.pop_front();
      carry_out(job.opcode, job.target, job.address, job.data, job_status, job_data);
      jobs_done++;
      -> job_finished;
    end
  end

  task automatic request(input logic [3:0] opcode, input logic [3:0] target, input logic [10:0] address,
                         input logic [31:0] data, output logic [3:0] status, output logic [31:0] read_data);
    int ticket;
    ticket = ++jobs_issued;
    jobs.push_back('{opcode, target, address, data});
    -> job_posted;
    while (jobs_done < ticket) @(job_finished);
    status = job_status;
    read_data = job_data;
  endtask

  function automatic void check_response(logic [31:0] head, logic [31:0] first, logic [31:0] second);
    if (first[31:28] !== head[31:28] || first[27:24] !== head[27:24] || first[10:0] !== head[10:0])
      fail($sformatf("response %08h does not echo header %08h", first, head));
    if (first[19:11] !== 9'd0) fail($sformatf("response %08h has nonzero bits 19:11", first));
    if ((first[23:20] != STATUS_OK || head[31:28] != OP_READ) && second !== 32'd0)
      fail($sformatf("response to %08h with status %0d carries data %08h", head, first[23:20], second));
  endfunction

  task automatic write(input logic [3:0] target, input logic [10:0] address, input logic [31:0] data,
                       input logic [3:0] expected);
    logic [3:0] status;
    logic [31:0] read_data;
    request(OP_WRITE, target, address, data, status, read_data);
    if (status !== expected)
      fail($sformatf("write %0h:%03h status %0d, expected %0d", target, address, status, expected));
  endtask

  task automatic read(input logic [3:0] target, input logic [10:0] address, output logic [31:0] data,
                      input logic [3:0] expected);
    logic [3:0] status;
    request(OP_READ, target, address, 32'd0, status, data);
    if (status !== expected)
      fail($sformatf("read %0h:%03h status %0d, expected %0d", target, address, status, expected));
  endtask

  // a read whose value is checked
  task automatic expect_read(input logic [3:0] target, input logic [10:0] address, input logic [31:0] value);
    logic [31:0] data;
    read(target, address, data, STATUS_OK);
    if (data !== value)
      fail($sformatf("read %0h:%03h gave %08h, expected %08h", target, address, data, value));
  endtask

  // nothing more may arrive for a while
  task automatic expect_silence(input int cycles);
    repeat (cycles) @(negedge cclk);
    if (response_words.size() != 0) begin
      fail($sformatf("%0d unexpected response words, first %08h", response_words.size(), response_words[0]));
      response_words.delete();
      response_cycles.delete();
    end
  endtask

  // return the driver and monitor to their start-of-simulation state, with
  // the clocks stopped and no request under way
  function automatic void defaults(input int unsigned seed);
    cycle = 0;
    requests = 0;
    stall_per_256 = 0;
    stall_state = 32'h1234_5678 ^ seed;
    checks_on = 1'b0;
    hold_response = 1'b0;
    response_words.delete();
    response_cycles.delete();
    last_accept_cycle = 0;
    last_receive_cycle = 0;
    frame = FRAME_HEADER;
    response_count = 0;
    held_valid = 1'b0;
    held_data = '0;
    crst_low_cycles = 0;
    crst_high_cycles = 0;
    job_status = '0;
    job_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b0;
  endfunction

endmodule
