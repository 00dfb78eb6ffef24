--- a/rtl/bgcal_lane.sv
+++ b/rtl/bgcal_lane.sv
@@ -63,6 +63,7 @@
   logic signed [15:0] x3_l5;
   logic signed [15:0] x4_l5;
   logic               valid_l2;
+  logic               cor_clip;
 
   // coefficients
   logic [31:0] offset_acc;
@@ -234,7 +235,8 @@
     .tau       (tau),
     .valid_l2  (valid_l2),
     .cor_valid (cor_valid),
-    .cor_data  (cor_data)
+    .cor_data  (cor_data),
+    .cor_clip  (cor_clip)
   );
 
   // coefficient update
@@ -303,6 +305,7 @@
     .table_data      (table_data),
     .clear_done      (clear_done),
     .update_busy     (update_busy),
+    .clip            (cor_clip),
     .grant_accept    (update_accept),
     .grant_drop      (update_drop),
     .update_write    (update_write),
--- a/rtl/bgcal_lane_correct.sv
+++ b/rtl/bgcal_lane_correct.sv
@@ -29,7 +29,8 @@
   input  logic signed [15:0] tau,
   output logic               valid_l2,
   output logic               cor_valid,
-  output logic [13:0]        cor_data
+  output logic [13:0]        cor_data,
+  output logic               cor_clip
 );
 
   // The sum never exceeds 2^19 in magnitude, so 20 bits hold it exactly.
@@ -77,6 +78,7 @@
   carry_save_t sum_l8;
 
   logic signed [17:0] scaled;
+  logic               overflow;
   logic [13:0]        corrected_l10;
 
   // bits below the rounding point are not kept
@@ -275,17 +277,23 @@
     total_l9 <= sum_l8.sum + sum_l8.carry;
   end
 
-  // stage L10: scale to y and saturate
+  // stage L10: scale to y, saturate and keep off -8192
   assign scaled = total_l9[SW-1:2];
+  assign overflow = scaled[17:13] != {5{scaled[13]}};
 
   always_ff @(posedge clk) begin
-    if (scaled[17:13] != {5{scaled[13]}}) begin
-      corrected_l10 <= scaled[17] ? 14'h2000 : 14'h1FFF;
+    if (overflow) begin
+      corrected_l10 <= scaled[17] ? 14'h2001 : 14'h1FFF;
+    end else if (scaled[13:0] == 14'h2000) begin
+      corrected_l10 <= 14'h2001;
     end else begin
       corrected_l10 <= scaled[13:0];
     end
   end
 
+  // flag a valid sample that overflows 14 bits on its L10 edge
+  assign cor_clip = valid[9] & overflow;
+
   // stage L11: output register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/bgcal_lane_regs.sv
+++ b/rtl/bgcal_lane_regs.sv
@@ -15,6 +15,7 @@
   input  logic [31:0] table_data,
   input  logic        clear_done,
   input  logic        update_busy,
+  input  logic        clip,
   input  logic        grant_accept,
   input  logic        grant_drop,
   input  logic        update_write,
@@ -54,6 +55,7 @@
   logic        write_step_a;
   logic        write_step_b;
   logic        write_step_c;
+  logic        write_status;
   logic [31:0] read_data;
 
   logic        offset_clk;
@@ -85,6 +87,7 @@
   logic [31:0] grants_taken;
   logic [31:0] grants_dropped;
   logic [31:0] updates_done;
+  logic        clipped;
 
   // decode the request
   assign register_hit = request_valid & (request_address[10:4] == LANE_OFFSET_ACC[10:4]) &
@@ -99,6 +102,7 @@
   assign write_step_a = register_write & (request_address[3:0] == LANE_STEP_A[3:0]);
   assign write_step_b = register_write & (request_address[3:0] == LANE_STEP_B[3:0]);
   assign write_step_c = register_write & (request_address[3:0] == LANE_STEP_C[3:0]);
+  assign write_status = register_write & (request_address[3:0] == LANE_STATUS[3:0]);
 
   // Offset, gain and c2 accumulators. A configuration write wins over an update on the same edge.
   bgcal_clock_gate u_offset_gate (
@@ -354,6 +358,18 @@
     end
   end
 
+  // Clip flag, write one to clear. A clip wins over a clearing write on the
+  // same edge, so that no clip goes unreported.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clipped <= 1'b0;
+    end else if (clip) begin
+      clipped <= 1'b1;
+    end else if (write_status & request_data[2]) begin
+      clipped <= 1'b0;
+    end
+  end
+
   // read multiplexer
   always_comb begin
     read_data = '0;
@@ -370,7 +386,7 @@
       LANE_GRANTS_TAKEN[3:0]:   read_data = grants_taken;
       LANE_GRANTS_DROPPED[3:0]: read_data = grants_dropped;
       LANE_UPDATES_DONE[3:0]:   read_data = updates_done;
-      LANE_STATUS[3:0]:         read_data = {30'h00000000, update_busy, clear_done};
+      LANE_STATUS[3:0]:         read_data = {29'h00000000, clipped, update_busy, clear_done};
       default:                  read_data = '0;
     endcase
   end
--- a/rtl/bgcal_pkg.sv
+++ b/rtl/bgcal_pkg.sv
@@ -43,7 +43,7 @@
   localparam logic [10:0] TOP_STATUS = 11'h003;
   localparam logic [10:0] TOP_SLOTS_GRANTED = 11'h050;
   localparam logic [10:0] TOP_SIGNS_SENT = 11'h051;
-  localparam logic [31:0] ID_VALUE = 32'h4243_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4243_0002;
 
   // packet fields
   localparam logic [3:0] OP_WRITE = 4'h1;
