--- a/rtl/ddu.sv
+++ b/rtl/ddu.sv
@@ -281,7 +281,7 @@
     .count_format_error ({reserved_state_seen, expand_done && expand_error}),
     .count_meta_miss    (meta_read_done),
     .quiet              (quiet),
-    .writeback_pending  (!tracker_empty),
+    .writeback_pending  (bad_pending),
     .hold               (hold),
     .startup_done       (startup_done),
     .sweep_request      (sweep_request),
@@ -291,6 +291,54 @@
 
   assign quiet = tracker_empty && fetch_idle && writer_idle && writeback_idle && !bank_busy;
 
+  // bad inputs for the STATUS bit 3 tests, chosen by +bad_input=N; without it the design is kept
+  int         bad_input;
+  logic       bad_pending;
+  logic [7:0] pending_hold;
+  logic [4:0] expansions_open;
+  logic [4:0] entries_counted;
+
+  initial if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
+
+  // held 255 cycles after the tracker empties
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pending_hold <= '0;
+    end else if (!tracker_empty) begin
+      pending_hold <= 8'd255;
+    end else if (pending_hold != '0) begin
+      pending_hold <= pending_hold - 8'd1;
+    end
+  end
+
+  // every reservation of a planes tile, with or without an entry, until an entry is released
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      expansions_open <= '0;
+    end else begin
+      expansions_open <= expansions_open + 5'(reserve_valid && job_kind == ddu_pkg::READ_FORM)
+                         - 5'(unpin_valid[1]) - 5'(unpin_valid[0]);
+    end
+  end
+
+  // the open entries counted under the wrong reset
+  always_ff @(posedge clk) begin
+    if (!ctl_rst_n) begin
+      entries_counted <= '0;
+    end else begin
+      entries_counted <= entries_counted + 5'(tracker_open) - 5'(unpin_valid[1]) - 5'(unpin_valid[0]);
+    end
+  end
+
+  always_comb begin
+    case (bad_input)
+      1: bad_pending = pending_hold != '0;
+      2: bad_pending = expansions_open != '0;
+      3: bad_pending = entries_counted != '0;
+      default: bad_pending = !tracker_empty;
+    endcase
+  end
+
   // request path
   ddu_req_queue u_queue (
     .clk              (clk),
--- a/rtl/ddu_ctl_regs.sv
+++ b/rtl/ddu_ctl_regs.sv
@@ -55,6 +55,10 @@
   logic [31:0] format_errors;
   logic [31:0] meta_misses;
   logic [6:0]  counted;
+  bit          bad_or_all;
+
+  // bad input 4 for the STATUS bit 3 tests: bit 3 ORed into every register read
+  initial bad_or_all = $test$plusargs("bad_input=4");
 
   // one access for each request level, never in the cycle after rst_n
   assign perform = access_request && !access_ack && !unit_reset_seen;
@@ -272,7 +276,7 @@
     .clk     (clk),
     .scan_en (scan_en),
     .enable  (perform && !access_write),
-    .d       (read_value),
+    .d       (read_value | {28'd0, bad_or_all && writeback_pending, 3'd0}),
     .q       (access_rdata)
   );
 
