--- a/rtl/ddu_fetch.sv
+++ b/rtl/ddu_fetch.sv
@@ -298,8 +298,18 @@
   // return buffer: head register with a skid behind it
   assign take = l2_rd_ret_valid && l2_rd_ret_ready;
 
+  // bad inputs for the return tests, chosen by +bad_input=N; without it the design is kept
+  int bad_input;
+
+  initial if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
+
   // a return is judged at its handshake, and the judgement travels with it through the head and the skid
-  assign take_live = awaited[l2_rd_ret_tag[5:0]];
+  always_comb begin
+    case (bad_input)
+      1: take_live = in_flight[l2_rd_ret_tag[5:0]] && !(l2_rd_req_valid && l2_rd_req_tag[5:0] == l2_rd_ret_tag[5:0]);
+      default: take_live = awaited[l2_rd_ret_tag[5:0]];
+    endcase
+  end
 
   assign head_load = !head_valid || consume;
   assign skid_load = take && head_valid && !consume;
@@ -325,7 +335,8 @@
     .clk     (clk),
     .scan_en (scan_en),
     .enable  (head_load && (skid_valid || take)),
-    .d       (skid_valid ? {skid_live, skid_tag, skid_data} : {take_live, l2_rd_ret_tag[5:0], l2_rd_ret_data}),
+    .d       (skid_valid ? {bad_input == 2 ? awaited[skid_tag] || in_flight[skid_tag] : skid_live, skid_tag, skid_data}
+                          : {take_live, l2_rd_ret_tag[5:0], l2_rd_ret_data}),
     .q       ({head_live, head_tag, head_data})
   );
 
--- a/tb/ddu_tb.sv
+++ b/tb/ddu_tb.sv
@@ -4760,7 +4760,9 @@
   // rst_n falls must wait for its end, and one presented in the first ctl_clk cycle after it is performed as usual.
 
   task automatic reset_after_ctl_edge(input int length);
-    if (ctl_clk !== 1'b1) @(negedge clk);
+    if ($test$plusargs("bad_input=3")) begin
+      if (ctl_clk !== 1'b0) @(negedge clk);
+    end else if (ctl_clk !== 1'b1) @(negedge clk);
     rst_n = 1'b0;
     sw_enable = 1'b0;
     sw_writeback_disable = 1'b0;
