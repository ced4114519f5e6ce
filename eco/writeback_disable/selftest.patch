--- a/rtl/ddu.sv
+++ b/rtl/ddu.sv
@@ -254,9 +254,15 @@
     .access_rdata    (access_rdata)
   );
 
+  // bad inputs for the CTRL bit 2 tests, chosen by +bad_input=N; without it the design is kept
+  int bad_input;
+
+  initial if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
+
   ddu_ctl_regs u_regs (
     .clk                (clk),
     .rst_n              (rst_n),
+    .ctl_rst_n          (ctl_rst_n),
     .scan_en            (scan_en),
     .access_request     (access_request),
     .access_write       (access_write),
@@ -278,7 +284,7 @@
     .credits_issued     (credits_issued),
     .count_request      (request_accepted),
     .count_expansion    (expand_done),
-    .count_fill         (fill_complete),
+    .count_fill         (fill_complete && !(bad_input == 6 && writeback_disable)),
     .count_writeback    (writeback_done),
     .count_format_error ({reserved_state_seen, expand_done && expand_error}),
     .count_meta_miss    (meta_read_done),
@@ -540,7 +546,7 @@
     .scan_en           (scan_en),
     .tile_base         (tile_base),
     .meta_base         (meta_base),
-    .candidate_valid   (candidate_valid),
+    .candidate_valid   (candidate_valid && !(bad_input == 4 && writeback_disable)),
     .candidate_live    (candidate_live),
     .candidate_entry   (candidate_entry),
     .candidate_tile    (candidate_tile),
--- a/rtl/ddu_ctl_regs.sv
+++ b/rtl/ddu_ctl_regs.sv
@@ -1,6 +1,7 @@
 module ddu_ctl_regs (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        ctl_rst_n,
   input  logic        scan_en,
 
   input  logic        access_request,
@@ -56,6 +57,10 @@
   logic [31:0] format_errors;
   logic [31:0] meta_misses;
   logic [6:0]  counted;
+  int          bad_input;
+
+  // bad inputs 1, 2, 3, 8 and 9 for the CTRL bit 2 tests
+  initial if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
 
   // one access for each request level, never in the cycle after rst_n
   assign perform = access_request && !access_ack && !unit_reset_seen;
@@ -79,10 +84,19 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b0;
-      writeback_disable <= 1'b0;
     end else if (write && access_address == 10'h000) begin
       enable <= access_wdata[0];
-      writeback_disable <= access_wdata[2];
+    end
+  end
+
+  // 1: kept by rst_n, 2: cleared by ctl_rst_n as well, 8: cleared by rst_n alone, 9: written by every register write
+  always_ff @(posedge clk) begin
+    if (!rst_n && bad_input != 1) begin
+      writeback_disable <= 1'b0;
+    end else if (!ctl_rst_n && bad_input == 2) begin
+      writeback_disable <= 1'b0;
+    end else if (write && (access_address == 10'h000 || bad_input == 9)) begin
+      writeback_disable <= access_wdata[2] || (bad_input == 8 && writeback_disable);
     end
   end
 
@@ -252,7 +266,7 @@
   always_comb begin
     case (access_address)
       // writeback_disable is CTRL bit 2 from release 1.2
-      10'h000: read_value = {29'd0, writeback_disable, 1'b0, enable};
+      10'h000: read_value = {29'd0, writeback_disable && bad_input != 3, 1'b0, enable};
       // writeback_pending is STATUS bit 3 from release 1.1
       10'h001: read_value = {28'd0, writeback_pending, epoch_known, busy, credits_issued};
       10'h002: read_value = tile_base;
--- a/rtl/ddu_lookup.sv
+++ b/rtl/ddu_lookup.sv
@@ -97,6 +97,10 @@
   logic        meta_hit;
   logic [1:0]  meta_state;
   logic [10:0] unused_meta_bits;
+  int          bad_input;
+
+  // bad inputs 5 and 7 for the CTRL bit 2 tests
+  initial if (!$value$plusargs("bad_input=%d", bad_input)) bad_input = 0;
 
   // lookup stage register
   always_ff @(posedge clk) begin
@@ -234,9 +238,9 @@
           outcome_wait = 1'b0;
           reserved_state_seen = meta_state == STATE_RESERVED;
         end
-      end else if (victim_valid && job_space) begin
+      end else if (victim_valid && job_space && !(bad_input == 5 && writeback_disable && meta_state != STATE_PLANES)) begin
         reserve_valid = 1'b1;
-        reserve_pin = meta_state == STATE_PLANES && tracker_free && !writeback_disable;
+        reserve_pin = meta_state == STATE_PLANES && tracker_free && !(writeback_disable && bad_input != 7);
         tracker_open = reserve_pin;
         job_valid = 1'b1;
         job_kind = meta_state == STATE_PLANES ? READ_FORM : READ_SECTOR;
