--- a/rtl/bgcal_cfg_parser.sv
+++ b/rtl/bgcal_cfg_parser.sv
@@ -264,8 +264,15 @@
     end
   end
 
-  assign cfg_in_ready = in_ready_q;
-  assign cfg_out_valid = out_valid_q;
+  // The synchronized reset reaches the parser's registers on the third cclk
+  // edge after crst_n falls at the earliest, and a pulse of two cycles can
+  // rise before that edge. The handshake outputs are therefore held low
+  // while the reset is asserted, so that no word moves on the edges on which
+  // the parser is reset, whenever crst_n rises. The header and write-data
+  // registers may still load on those edges; they are loaded again by the
+  // next accepted word before they are read.
+  assign cfg_in_ready = in_ready_q & rst_n;
+  assign cfg_out_valid = out_valid_q & rst_n;
   assign cfg_out_data = out_data_q;
 
   assign req_write = opcode_q == OP_WRITE;
