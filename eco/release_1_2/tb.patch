--- a/tb/README.rst
+++ b/tb/README.rst
@@ -27,7 +27,7 @@
      - content
    * - ``bgcal_tb.sv``
      - top level: clocks, resets, sample driver, output scoreboard, the shadow
-       of the configuration, the case reader and the twenty-one runs
+       of the configuration, the case reader and the twenty-two runs
    * - ``bgcal_tb_cfg.sv``
      - configuration stream driver and monitor, with request tasks
    * - ``bgcal_tb_pkg.sv``
@@ -125,7 +125,7 @@
 entry, ends the simulation at once with ``BENCH FAIL``.
 
 The sign-off takes at most 12 runs of the bench for each design, so it runs
-the twenty-one runs in the following 12 simulations. The lane's sign-off runs
+the twenty-two runs in the following 12 simulations. The lane's sign-off runs
 the same 12, except that ``srst,clip_reset`` and ``crst`` stand in place of
 the two reset lists.
 
@@ -147,8 +147,8 @@
      - the two runs on the model's valid gaps and edges
    * - ``srst,srst_packet,srst_read,clip_reset``
      - the three ``srst_n`` runs, then ``CLIPPED`` through each reset
-   * - ``crst,crst_ready,crst_stale``
-     - the three ``crst_n`` runs
+   * - ``crst,crst_ready,crst_stale,crst_pulse``
+     - the four ``crst_n`` runs
 
 ``make -f tools/bench.mk bench-sim`` runs the same 12 simulations.
 
@@ -336,6 +336,16 @@
        outlasts the pulse and the lane 5 request that follows it. Samples
        are compared exactly throughout.
      - R13
+   * - ``crst_pulse``
+     - ``crst_n`` pulses of exactly 5 ns that fall 0.02 to 0.3 ns after a
+       rising ``cclk`` edge, so that they are low on two edges, and of 7.4 ns,
+       low on three: with the parser idle, and with a lane 3 ``GAIN_ACC``
+       response held at the port by ``cfg_out_ready`` at its first or its
+       second word. From the rise the host offers a read of lane 3, of
+       ``GAIN_ACC`` after the idle parser and of ``STEP_A`` after a held
+       response, and takes every response word. Last, the first word held
+       with ``cfg_out_ready`` raised only for the third edge after the rise.
+     - R12
    * - ``srst_packet``
      - A write header, then ``srst_n`` from 1 to 245 ``cclk`` cycles after it
        until 300 cycles after it, past the timeout. The data word, which reads
@@ -428,13 +438,18 @@
 * in ``crst_ready``, ``cfg_in_ready`` low on every edge from the third
   ``cclk`` edge after ``crst_n`` falls to the second after it rises, the
   header offered through the reset taken in the first cycle of ready, every
-  response word that moved before the reset took hold against the packets sent
-  before it, every word after it against the packets sent after it and none
-  more, and each write cut by the reset read back as its own value or the one
-  before it;
+  response word that moved on the first two edges after ``crst_n`` fell
+  against the packets sent before it, every word from the third edge on
+  against the packets sent after it and none more, and each write cut by the
+  reset read back as its own value or the one before it;
 * in ``crst_stale``, the answer to each lane 5 access, its status and echoed
   header, a lane 5 write read back, and the lane 3 words that moved before the
   reset took hold;
+* in ``crst_pulse``, ``cfg_in_ready`` and ``cfg_out_valid`` low on the third
+  ``cclk`` edge after ``crst_n`` falls and on every edge up to the second
+  after it rises, no word of the held response after the reset, the header
+  taken in the first cycle of ready, and its own two response words with
+  status 0 and the register's value, then nothing more;
 * in ``srst_packet``, ``cfg_in_ready`` high on every edge while the parser
   waits for the data word, the word taken in the cycle in which it is
   offered, status 3 for it (status 2 when it never comes), the header after it
@@ -635,6 +650,19 @@
      - ``saturate,clip``
      - the clip one edge before the clearing write and before the read
 
+The checks of ``crst_pulse`` were seen to fail on the RTL of release 1.1,
+whose ``cfg_in_ready`` and ``cfg_out_valid`` come straight from parser
+registers that the synchronized reset reaches on the third ``cclk`` edge after
+``crst_n`` falls. Every round failed on that edge: after a 5 ns pulse, the
+first edge after the rise, the idle parser took the header there and never
+answered it, and a held response sent its waiting word there ahead of the
+answer to the next read. A copy whose mend gated ``cfg_in_ready`` alone failed
+the rounds with a held response, one that gated ``cfg_out_valid`` alone failed
+the rounds with the parser idle, and one whose ``cfg_out_valid`` register kept
+its value through the reset failed the last six rounds only. With the third
+edge counted as after the reset, ``crst_ready`` failed on release 1.1 in 9 of
+its 75 rounds.
+
 Weaknesses
 ----------
 
@@ -656,13 +684,21 @@
   used, so the lane's behaviour is unchanged.
 * A fault that acts only in scan mode with ``scan_en`` high (shifting) is
   outside these runs, which hold ``scan_en`` low.
-* Response registers kept through ``crst_n`` fail ``crst_ready`` only, because
-  ``crst_stale`` takes every response at once, so no response waits at the
-  reset.
-* The end of the ready window in ``crst_ready`` is the second ``cclk`` edge
-  after ``crst_n`` rises, as the interface description gives it, while the
-  design raises it on the fourth, so a ready that rose on the third would
-  still pass.
+* Response registers kept through ``crst_n`` fail only the last rounds of
+  ``crst_pulse``, which raise ``cfg_out_ready`` on the third edge after the
+  rise. The parser takes a word while ``cfg_out_valid`` is held low by its
+  synchronized reset, so where ``cfg_out_ready`` is high on the first two
+  edges after the rise, as in ``crst_ready``, a kept word is dropped unseen.
+  ``crst_stale`` takes every response at once.
+* ``crst_pulse`` places every fall 0.02 to 0.3 ns after a rising edge, where
+  the simulators take ``crst_n`` on the next edge. Nearer the edge a
+  synchronizer may take it one edge later, which moves the window by one
+  edge and is not run. A word offered on the first two edges after the fall
+  is left to ``crst_ready``.
+* The ready window of ``crst_ready`` ends on the second ``cclk`` edge after
+  ``crst_n`` rises, as the interface description gives it, while the design
+  raises ``cfg_in_ready`` for the fourth edge at the earliest (the fifth in
+  that run), so a ready that rose one edge earlier would still pass.
 * ``crst_stale`` shows that lane 3 table reads wait behind updates, but not
   which of its resets met a waiting read. With ``sclk`` at 1 ns no new request
   reaches the sample side while the old access is in flight, so only its
--- a/tb/bgcal_tb.sv
+++ b/tb/bgcal_tb.sv
@@ -93,7 +93,8 @@
   bit run_names[string] = '{"workload": 1, "correct": 1, "gaps": 1, "saturate": 1, "srst": 1, "crst": 1,
                             "regmap": 1, "packet": 1, "table": 1, "adapt": 1, "skew": 1, "tone": 1,
                             "crst_ready": 1, "crst_stale": 1, "srst_packet": 1, "edge_grant": 1,
-                            "srst_read": 1, "vote": 1, "counters": 1, "clip": 1, "clip_reset": 1};
+                            "srst_read": 1, "vote": 1, "counters": 1, "clip": 1, "clip_reset": 1,
+                            "crst_pulse": 1};
   localparam int WATCH_LOW = 9;
   localparam int WATCH_HIGH = 63;
   bit update_watch = 1'b0;
@@ -2710,11 +2711,11 @@
         got_cycles.push_back(j);
       end
 
-      // ready from the third edge after crst_n falls to the second after it rises
-      if (fall >= 0 && j >= fall + 3 && (rise < 0 || j <= rise + 2) && cfg_in_ready !== 1'b0)
+      // ready low from the third edge after crst_n falls (cycle fall + 2) to the second after it rises (rise + 1)
+      if (fall >= 0 && j >= fall + 2 && (rise < 0 || j <= rise + 1) && cfg_in_ready !== 1'b0)
         fail($sformatf("crst_ready round %0d: cfg_in_ready %b in cycle %0d after crst_n fell (rose after %0d)",
                        round, cfg_in_ready, j - fall, rise < 0 ? -1 : rise - fall));
-      if (rise >= 0 && j > rise + 2 && ready_from < 0 && cfg_in_ready === 1'b1) ready_from = j;
+      if (rise >= 0 && j > rise + 1 && ready_from < 0 && cfg_in_ready === 1'b1) ready_from = j;
 
       // offer a word for the coming edge
       offered = 1'b0;
@@ -2746,7 +2747,7 @@
           else if (old_packets[old_owner[position]].opcode == OP_WRITE)
             hold_until = j + gap;
           position++;
-        end else if (rise >= 0 && j > rise + 2) begin
+        end else if (rise >= 0 && j > rise + 1) begin
           if (position == 0) begin
             header_taken = j;
             if (j != ready_from)
@@ -2772,9 +2773,9 @@
       end
 
       // end once the last answer has had time to be followed by a stray word
-      if (rise >= 0 && got_words.size() > 0 && got_cycles[got_cycles.size() - 1] >= fall + 3) begin
+      if (rise >= 0 && got_words.size() > 0 && got_cycles[got_cycles.size() - 1] >= fall + 2) begin
         index = 0;
-        foreach (got_cycles[k]) if (got_cycles[k] >= fall + 3) index++;
+        foreach (got_cycles[k]) if (got_cycles[k] >= fall + 2) index++;
         if (index >= new_answers.size() && j > got_cycles[got_cycles.size() - 1] + 40) break;
       end
       if (fall >= 0 && j > fall + width + 300) break;
@@ -2790,9 +2791,9 @@
       fail($sformatf("crst_ready round %0d: cfg_in_ready rose %0d cycles after crst_n", round, ready_from - rise));
     if (header_taken < 0) fail($sformatf("crst_ready round %0d: no header taken after crst_n", round));
 
-    // words that moved before the reset took hold answer the packets in order, the last one perhaps cut
+    // words that moved on the first two edges after the fall answer the packets in order, the last one perhaps cut
     pre_count = 0;
-    foreach (got_cycles[k]) if (got_cycles[k] < fall + 3) pre_count++;
+    foreach (got_cycles[k]) if (got_cycles[k] < fall + 2) pre_count++;
     for (int k = 0; k < pre_count; k++) begin
       if (k >= old_answers.size() || got_words[k] !== old_answers[k]) begin
         fail($sformatf("crst_ready round %0d: response word %0d before the reset %08h, expected %08h", round, k,
@@ -3062,6 +3063,227 @@
     lane_check(5, LANE_TAU);
   endtask
 
+  // One crst_n pulse of width_ns that falls phase_ns after a rising cclk
+  // edge. Mode 0 pulses an idle parser, mode 1 a parser whose lane 3
+  // GAIN_ACC response waits at the port with its first word, and mode 2 one
+  // whose response waits with its second word. From the rise the host offers
+  // one read of lane 3, of GAIN_ACC in mode 0 and of STEP_A otherwise, and
+  // takes every response word. Mode 3 is mode 1 with cfg_out_ready raised
+  // only for the third edge after the rise, once the synchronized reset has
+  // ended, so that a response register that the reset missed would send its
+  // word. Edge k is the k-th rising cclk edge after the fall, and each value
+  // of edge k is sampled just after the falling edge before it.
+  localparam int PULSE_EDGES = 200;
+
+  task automatic crst_pulse_round(input int round, input int mode, input real phase_ns, input real width_ns);
+    packet_t cut;
+    packet_t next;
+    logic [31:0] cut_answer[2];
+    logic [31:0] next_head;
+    logic [31:0] next_answer[2];
+    logic [31:0] words[$];
+    logic [31:0] got_words[$];
+    int got_edges[$];
+    logic in_valid[PULSE_EDGES+1];
+    logic in_ready[PULSE_EDGES+1];
+    logic [31:0] in_data[PULSE_EDGES+1];
+    logic out_valid[PULSE_EDGES+1];
+    logic out_ready[PULSE_EDGES+1];
+    logic [31:0] out_data[PULSE_EDGES+1];
+    bit low[PULSE_EDGES+1];
+    bit accepted;
+    int last;
+    int waited;
+    int low_edges;
+    int wanted_low;
+    int rise_edge;
+    int header_edge;
+    int ready_edge;
+    int answered;
+    int held;
+    string label;
+    string where;
+    string note;
+
+    cut = lane_packet(OP_READ, 3, LANE_GAIN_ACC, 32'h0);
+    next = lane_packet(OP_READ, 3, (mode == 0) ? LANE_GAIN_ACC : LANE_STEP_A, 32'h0);
+    cut_answer[0] = answer_header(cut);
+    cut_answer[1] = cut.answer;
+    next_head = header(next.opcode, next.target, next.address);
+    next_answer[0] = answer_header(next);
+    next_answer[1] = next.answer;
+    label = $sformatf("crst_pulse round %0d", round);
+    held = (mode == 2) ? 1 : 0;
+
+    // hold a response at the port, at its first or its second word
+    cfg.forget_responses();
+    if (mode > 0) begin
+      cfg.hold_response = 1'b1;
+      words = '{header(cut.opcode, cut.target, cut.address)};
+      cfg.requests++;
+      cfg.send(words, 100, accepted);
+      waited = 0;
+      while (cfg_out_valid !== 1'b1 && waited < 1000) begin
+        @(negedge cclk);
+        waited++;
+      end
+      if (mode == 2) begin
+        @(posedge cclk);
+        #(0.01);
+        cfg.hold_response = 1'b0;
+        @(posedge cclk);
+        #(0.01);
+        cfg.hold_response = 1'b1;
+      end
+      repeat (4) @(negedge cclk);
+      #(0.01);
+      if (cfg_out_valid !== 1'b1 || cfg_out_data !== cut_answer[held])
+        fail($sformatf("%s: word %08h with cfg_out_valid %b waits at the port, expected %08h", label, cfg_out_data,
+                       cfg_out_valid, cut_answer[held]));
+      cfg.forget_responses();
+    end
+
+    // pulse crst_n just after a rising edge, and offer the header from the rise
+    @(posedge cclk);
+    #(phase_ns);
+    crst_n = 1'b0;
+    header_edge = -1;
+    last = PULSE_EDGES;
+    fork
+      begin
+        #(width_ns);
+        crst_n = 1'b1;
+        cfg.requests++;
+        cfg.drive(1'b1, next_head);
+        if (mode == 3) #(2.0 * cclk_period);
+        cfg.hold_response = 1'b0;
+      end
+      begin
+        for (int k = 1; k <= PULSE_EDGES; k++) begin
+          @(negedge cclk);
+          #(0.01);
+          if (header_edge >= 0) cfg.drive(1'b0, 32'h0);
+          in_valid[k] = cfg_in_valid;
+          in_ready[k] = cfg_in_ready;
+          in_data[k] = cfg_in_data;
+          out_valid[k] = cfg_out_valid;
+          out_ready[k] = cfg_out_ready;
+          out_data[k] = cfg_out_data;
+          if (header_edge < 0 && in_valid[k] === 1'b1 && in_ready[k] === 1'b1) header_edge = k;
+          if (out_valid[k] === 1'b1 && out_ready[k] === 1'b1) begin
+            got_words.push_back(out_data[k]);
+            got_edges.push_back(k);
+          end
+          @(posedge cclk);
+          low[k] = crst_n === 1'b0;
+          if (header_edge >= 0 && got_words.size() >= 2 && k >= got_edges[got_edges.size() - 1] + 30) begin
+            last = k;
+            break;
+          end
+        end
+      end
+    join
+    cfg.drive(1'b0, 32'h0);
+    cfg.forget_responses();
+
+    // count the edges on which crst_n was low
+    low_edges = 0;
+    rise_edge = -1;
+    for (int k = 1; k <= last; k++) begin
+      if (rise_edge >= 0) continue;
+      if (low[k]) low_edges++;
+      else rise_edge = k;
+    end
+    wanted_low = int'($floor((phase_ns + width_ns) / cclk_period));
+    if (low_edges != wanted_low || rise_edge < 0) begin
+      fail($sformatf("%s: crst_n low on %0d cclk edges, the round needs %0d", label, low_edges, wanted_low));
+      return;
+    end
+
+    // nothing moves from the third edge after the fall to the second after the rise
+    for (int k = 3; k <= rise_edge + 1; k++) begin
+      where = (k < rise_edge) ? "crst_n still low" : $sformatf("edge %0d after it rose", k - rise_edge + 1);
+      note = (in_valid[k] === 1'b1) ? $sformatf(", header %08h moved", in_data[k]) : "";
+      if (in_ready[k] !== 1'b0)
+        fail($sformatf("%s: cfg_in_ready %b on edge %0d after crst_n fell (%s)%s", label, in_ready[k], k, where, note));
+      note = "offered";
+      if (out_ready[k] === 1'b1) note = "moved";
+      if (out_valid[k] !== 1'b0)
+        fail($sformatf("%s: cfg_out_valid %b on edge %0d after crst_n fell (%s), word %08h %s", label, out_valid[k],
+                       k, where, out_data[k], note));
+    end
+
+    // the header is taken in the first cycle of ready after the reset
+    ready_edge = -1;
+    for (int k = rise_edge + 2; k <= last && ready_edge < 0; k++)
+      if (in_ready[k] === 1'b1) ready_edge = k;
+    if (ready_edge < 0)
+      fail($sformatf("%s: cfg_in_ready never rose after crst_n", label));
+    else if (ready_edge - rise_edge > 8)
+      fail($sformatf("%s: cfg_in_ready rose on edge %0d after crst_n rose", label, ready_edge - rise_edge + 1));
+    if (header_edge < 0)
+      fail($sformatf("%s: header %08h never taken after crst_n rose", label, next_head));
+    else if (header_edge > rise_edge + 1 && header_edge != ready_edge)
+      fail($sformatf("%s: header taken on edge %0d after crst_n rose, cfg_in_ready high from edge %0d", label,
+                     header_edge - rise_edge + 1, ready_edge - rise_edge + 1));
+
+    // every word after the fall answers that header, with its own two words
+    answered = 0;
+    foreach (got_words[index]) begin
+      note = "";
+      if (mode > 0 && (got_words[index] === cut_answer[0] || got_words[index] === cut_answer[1]))
+        note = ", a word of the cut response";
+      if (header_edge < 0 || got_edges[index] <= header_edge)
+        fail($sformatf("%s: response word %08h moved on edge %0d after crst_n fell, before the header was taken%s",
+                       label, got_words[index], got_edges[index], note));
+      else if (answered >= 2)
+        fail($sformatf("%s: stray response word %08h on edge %0d after crst_n fell%s", label, got_words[index],
+                       got_edges[index], note));
+      else begin
+        if (got_words[index] !== next_answer[answered])
+          fail($sformatf("%s: response word %0d to %08h is %08h, expected %08h%s", label, answered, next_head,
+                         got_words[index], next_answer[answered], note));
+        answered++;
+      end
+    end
+    if (header_edge >= 0 && answered < 2)
+      fail($sformatf("%s: %0d of 2 response words to %08h, taken on edge %0d after crst_n fell, within %0d cclk cycles",
+                     label, answered, next_head, header_edge, PULSE_EDGES));
+    $display("  round %0d: %0.1f ns from %0.2f ns after an edge, low on %0d edges, ready from edge %0d after the rise",
+             round, width_ns, phase_ns, low_edges, ready_edge - rise_edge + 1);
+    repeat (10) @(negedge cclk);
+  endtask
+
+  // crst_n pulses low on two and on three cclk edges, against an idle parser
+  // and against a response held at the port
+  task automatic run_crst_pulse();
+    real phases[4] = '{0.02, 0.1, 0.2, 0.3};
+    real late_phases[2] = '{0.15, 0.3};
+    string modes[4] = '{"parser idle", "first response word held", "second response word held",
+                        "first response word held, cfg_out_ready from the third edge after the rise"};
+    int round;
+
+    $display("crst_pulse: lane 3 GAIN_ACC and STEP_A set");
+    lane_write(3, LANE_GAIN_ACC, 32'h3F2A_0000);
+    lane_write(3, LANE_STEP_A, 32'h0A0B_0C0D);
+    round = 0;
+    for (int mode = 0; mode < 4; mode++) begin
+      $display("crst_pulse: %s", modes[mode]);
+      $display("crst_pulse: 5 ns pulses low on two cclk edges, then 7.4 ns pulses low on three");
+      foreach (phases[index]) begin
+        crst_pulse_round(round, mode, phases[index], 5.0);
+        round++;
+      end
+      foreach (late_phases[index]) begin
+        crst_pulse_round(round, mode, late_phases[index], 7.4);
+        round++;
+      end
+    end
+    lane_check(3, LANE_GAIN_ACC);
+    lane_check(3, LANE_STEP_A);
+    cfg.expect_silence(20);
+  endtask
+
   // A write header, then srst_n from fall cclk cycles after it until hold
   // cycles after it. The data word, which reads as a write of GAIN_ACC to all
   // lanes, is offered offer cycles after the header, or never when offer is
@@ -4152,6 +4374,14 @@
       -> run_end;
     end
   end
+
+  initial forever begin
+    @(run_start);
+    if (current_run == "crst_pulse") begin
+      run_crst_pulse();
+      -> run_end;
+    end
+  end
 
   initial forever begin
     @(run_start);
