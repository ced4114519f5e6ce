diff --git a/rtl/ddu_ctl_axil.sv b/rtl/ddu_ctl_axil.sv
index 744b4fd..18ccf54 100644
--- a/rtl/ddu_ctl_axil.sv
+++ b/rtl/ddu_ctl_axil.sv
@@ -35,6 +35,9 @@ module ddu_ctl_axil (
   localparam logic [1:0] SLVERR = 2'b10;
 
   logic        down;
+  logic        aw_ready_held;
+  logic        w_ready_held;
+  logic        ar_ready_held;
   logic        aw_take;
   logic        w_take;
   logic        ar_take;
@@ -60,6 +63,12 @@ module ddu_ctl_axil (
   // the unit's reset, stretched so that a one-cycle pulse reaches an edge of ctl_clk
   assign down = !rst_n || unit_reset_seen;
 
+  // rst_n reaches the readies without a register, so that no access is taken at the ctl_clk edge after the
+  // unit enters reset. the chip changes rst_n only just after a ctl_clk edge, which leaves the path a clk cycle
+  assign axil_awready = aw_ready_held && rst_n;
+  assign axil_wready = w_ready_held && rst_n;
+  assign axil_arready = ar_ready_held && rst_n;
+
   assign aw_take = axil_awvalid && axil_awready;
   assign w_take = axil_wvalid && axil_wready;
   assign ar_take = axil_arvalid && axil_arready;
@@ -82,18 +91,18 @@ module ddu_ctl_axil (
       write_aborted <= 1'b0;
       read_aborted <= 1'b0;
       access_request <= 1'b0;
-      axil_awready <= 1'b0;
-      axil_wready <= 1'b0;
-      axil_arready <= 1'b0;
+      aw_ready_held <= 1'b0;
+      w_ready_held <= 1'b0;
+      ar_ready_held <= 1'b0;
       axil_bvalid <= 1'b0;
       axil_rvalid <= 1'b0;
     end else begin
       aw_full <= aw_full_next;
       w_full <= w_full_next;
       ar_full <= ar_full_next;
-      axil_awready <= !down && !aw_full_next;
-      axil_wready <= !down && !w_full_next;
-      axil_arready <= !down && !ar_full_next;
+      aw_ready_held <= !down && !aw_full_next;
+      w_ready_held <= !down && !w_full_next;
+      ar_ready_held <= !down && !ar_full_next;
 
       if (down) begin
         access_request <= 1'b0;
diff --git a/rtl/ddu_fetch.sv b/rtl/ddu_fetch.sv
index e6d2690..150917e 100644
--- a/rtl/ddu_fetch.sv
+++ b/rtl/ddu_fetch.sv
@@ -81,15 +81,19 @@ module ddu_fetch
 
   // tags
   logic [63:0]  in_flight;
+  logic [63:0]  awaited;
   logic [12:0]  tag_entry [64];
   logic [6:0]   free_tag;
   logic [6:0]   free_tag_next;
 
   // return buffer
+  logic         take_live;
   logic         head_valid;
+  logic         head_live;
   logic [5:0]   head_tag;
   logic [511:0] head_data;
   logic         skid_valid;
+  logic         skid_live;
   logic [5:0]   skid_tag;
   logic         unused_return_kind;
   logic [511:0] skid_data;
@@ -99,7 +103,6 @@ module ddu_fetch
   logic         skid_load;
   logic         skid_valid_next;
   logic [12:0]  head_entry;
-  logic         head_live;
   logic [2:0]   forms_pending;
 
   // miss table
@@ -265,6 +268,21 @@ module ddu_fetch
     end
   end
 
+  // a tag stays allocated until its return leaves the buffer, but the read is awaited only from the L2's
+  // acceptance to its return's handshake, so that a second return with the tag is dropped
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      awaited <= '0;
+    end else begin
+      if (l2_rd_req_valid && l2_rd_req_ready) begin
+        awaited[l2_rd_req_tag[5:0]] <= 1'b1;
+      end
+      if (take && take_live) begin
+        awaited[l2_rd_ret_tag[5:0]] <= 1'b0;
+      end
+    end
+  end
+
   for (genvar t = 0; t < 64; t++) begin : g_tag
     ddu_gated_register #(
       .WIDTH (13)
@@ -279,6 +297,10 @@ module ddu_fetch
 
   // return buffer: head register with a skid behind it
   assign take = l2_rd_ret_valid && l2_rd_ret_ready;
+
+  // a return is judged at its handshake, and the judgement travels with it through the head and the skid
+  assign take_live = awaited[l2_rd_ret_tag[5:0]];
+
   assign head_load = !head_valid || consume;
   assign skid_load = take && head_valid && !consume;
   assign skid_valid_next = skid_load || (skid_valid && !head_load) || (skid_valid && head_load && take);
@@ -298,23 +320,23 @@ module ddu_fetch
   end
 
   ddu_gated_register #(
-    .WIDTH (518)
+    .WIDTH (519)
   ) u_head (
     .clk     (clk),
     .scan_en (scan_en),
     .enable  (head_load && (skid_valid || take)),
-    .d       (skid_valid ? {skid_tag, skid_data} : {l2_rd_ret_tag[5:0], l2_rd_ret_data}),
-    .q       ({head_tag, head_data})
+    .d       (skid_valid ? {skid_live, skid_tag, skid_data} : {take_live, l2_rd_ret_tag[5:0], l2_rd_ret_data}),
+    .q       ({head_live, head_tag, head_data})
   );
 
   ddu_gated_register #(
-    .WIDTH (518)
+    .WIDTH (519)
   ) u_skid (
     .clk     (clk),
     .scan_en (scan_en),
     .enable  (take && (skid_valid ? head_load : !head_load)),
-    .d       ({l2_rd_ret_tag[5:0], l2_rd_ret_data}),
-    .q       ({skid_tag, skid_data})
+    .d       ({take_live, l2_rd_ret_tag[5:0], l2_rd_ret_data}),
+    .q       ({skid_live, skid_tag, skid_data})
   );
 
   // dispatch, by the tag's index alone
@@ -322,7 +344,6 @@ module ddu_fetch
   assign head_entry = tag_entry[head_tag];
   assign return_data = head_data;
 
-  assign head_live = in_flight[head_tag];
   assign meta_fill_valid = head_valid && head_live && head_entry[12:11] == READ_META;
   assign form_valid = head_valid && head_live && head_entry[12:11] == READ_FORM;
   assign sector_valid = head_valid && head_live && head_entry[12:11] == READ_SECTOR;
--- a/tb/ddu_tb.sv
+++ b/tb/ddu_tb.sv
@@ -488,6 +488,23 @@
   l2_read_t strays[$];
   bit stray_presented = 1'b0;
   int strays_accepted = 0;
+  logic ret_stray_q = 1'b0;
+
+  // strays whose tag is drawn at the falling edge before their handshake: the lowest tag left free, the tag of a read
+  // presented at l2_rd_req and held by its ready, any free tag, or the tag of the last read returned. meta gives bit 6,
+  // or for a held read whether its bit 6 is inverted.
+  localparam int AIM_LOWEST = 0;
+  localparam int AIM_HELD = 1;
+  localparam int AIM_DRAWN = 2;
+  localparam int AIM_REPEAT = 3;
+
+  typedef struct {
+    int aim;
+    bit meta;
+  } stray_aim_t;
+
+  stray_aim_t aimed[$];
+  int last_returned_tag = -1;
 
   assign l2_rd_req_ready = rd_ready_q & rst_n;
   assign l2_wr_ready = wr_ready_q & rst_n;
@@ -629,6 +646,7 @@
       l2_presenting = 1'b0;
       l2_queue.delete();
       strays.delete();
+      aimed.delete();
       stray_presented = 1'b0;
       l2_inflight = '0;
       rd_held = 1'b0;
@@ -718,7 +736,10 @@
       // read returns
       if (l2_presenting && l2_rd_ret_ready === 1'b1) begin
         if (stray_presented) strays_accepted++;
-        else l2_count_return(l2_current);
+        else begin
+          l2_count_return(l2_current);
+          last_returned_tag = l2_current.tag;
+        end
         l2_presenting = 1'b0;
         stray_presented = 1'b0;
       end
@@ -727,7 +748,7 @@
         l2_presenting = 1'b1;
         stray_presented = 1'b1;
       end
-      if (!l2_presenting) begin
+      if (!l2_presenting && aimed.size() == 0) begin
         pick = l2_pick();
         if (pick >= 0) begin
           l2_current = l2_queue[pick];
@@ -736,6 +757,7 @@
         end
       end
       ret_valid_q <= l2_presenting;
+      ret_stray_q <= stray_presented;
       if (l2_presenting) begin
         ret_tag_q <= l2_current.tag;
         ret_data_q <= l2_current.data;
@@ -743,6 +765,76 @@
     end
   end
 
+  function automatic int aimed_tag(input int aim, input bit meta);
+    bit [63:0] busy;
+    int free[$];
+    busy = l2_inflight;
+    if (l2_rd_req_valid === 1'b1) begin
+      if (aim == AIM_HELD && !rd_ready_q) return int'({l2_rd_req_tag[6] ^ meta, l2_rd_req_tag[5:0]});
+      busy[l2_rd_req_tag[5:0]] = 1'b1;
+    end
+    for (int tag = 0; tag < 64; tag++)
+      if (!busy[tag]) free.push_back(tag);
+    if (free.size() == 0) return -1;
+    if (aim == AIM_REPEAT && last_returned_tag >= 0 && !busy[last_returned_tag[5:0]]) return last_returned_tag;
+    if (aim == AIM_LOWEST || l2_rng.chance(40)) return {meta, 6'(free[0])};
+    if (l2_rng.chance(60)) return {meta, 6'(free[l2_rng.range(0, free.size() < 8 ? free.size() - 1 : 7)])};
+    return {meta, 6'(free[l2_rng.range(0, free.size() - 1)])};
+  endfunction
+
+  // presented at a falling edge, and only while l2_rd_ret_ready is 1, so that the return is taken at the next edge,
+  // before a read loaded at that edge can be accepted
+  always @(negedge clk) begin
+    int tag;
+    if (rst_n && model != null && aimed.size() > 0 && !l2_presenting && l2_rd_ret_ready === 1'b1) begin
+      tag = aimed_tag(aimed[0].aim, aimed[0].meta);
+      if (tag >= 0) begin
+        l2_current.addr = '0;
+        l2_current.tag = 7'(tag);
+        l2_current.data = l2_rng.line();
+        l2_current.due = cycle;
+        l2_presenting = 1'b1;
+        stray_presented = 1'b1;
+        ret_valid_q <= 1'b1;
+        ret_stray_q <= 1'b1;
+        ret_tag_q <= l2_current.tag;
+        ret_data_q <= l2_current.data;
+        void'(aimed.pop_front());
+      end
+    end
+  end
+
+  // read tags at the port: a read is in flight from its request handshake to the handshake of a return with its tag
+  bit tag_watch = 1'b0;
+  bit [63:0] tags_out = '0;
+  bit [31:0] tag_line[64];
+  longint tag_accepted[64];
+
+  always @(posedge clk) begin
+    int tag;
+    int returned;
+    string message;
+    if (!rst_n) begin
+      tags_out = '0;
+    end else begin
+      returned = l2_rd_ret_valid === 1'b1 && l2_rd_ret_ready === 1'b1 ? int'(l2_rd_ret_tag[5:0]) : -1;
+      if (l2_rd_req_valid === 1'b1 && l2_rd_req_ready === 1'b1) begin
+        tag = int'(l2_rd_req_tag[5:0]);
+        if (tag_watch && tags_out[tag]) begin
+          message = $sformatf("read of line %h accepted with tag %h while the read of line %h", l2_rd_req_addr,
+                              l2_rd_req_tag, tag_line[tag]);
+          fail($sformatf("%s with the same tag, accepted at cycle %0d, has not returned", message, tag_accepted[tag]));
+        end
+      end
+      if (returned >= 0) tags_out[returned] = 1'b0;
+      if (l2_rd_req_valid === 1'b1 && l2_rd_req_ready === 1'b1) begin
+        tags_out[tag] = 1'b1;
+        tag_line[tag] = l2_rd_req_addr;
+        tag_accepted[tag] = cycle;
+      end
+    end
+  end
+
   // metadata line reads from their presentation at l2_rd_req to their return, against the writes of write-backs
   int meta_reads_out[bit [31:0]];
   bit [31:0] meta_read_line[64];
@@ -759,7 +851,8 @@
       meta_read_held = 1'b0;
       write_held = 1'b0;
     end else if (model != null) begin
-      if (l2_rd_ret_valid === 1'b1 && l2_rd_ret_ready === 1'b1 && meta_read_tagged[l2_rd_ret_tag[5:0]]) begin
+      if (l2_rd_ret_valid === 1'b1 && l2_rd_ret_ready === 1'b1 && !ret_stray_q &&
+          meta_read_tagged[l2_rd_ret_tag[5:0]]) begin
         line = meta_read_line[l2_rd_ret_tag[5:0]];
         meta_read_tagged[l2_rd_ret_tag[5:0]] = 1'b0;
         meta_reads_out[line]--;
@@ -814,6 +907,7 @@
   bit address_on[2] = '{1'b0, 1'b0};
   bit data_on = 1'b0;
   bit response_on[2] = '{1'b0, 1'b0};
+  bit axi_prompt = 1'b0;
 
   function automatic int axi_delay(input int most);
     return axi_rng.chance(50) ? 0 : axi_rng.range(1, most);
@@ -885,11 +979,16 @@
         axi_waited[side] = 0;
         address_wait[side] = axi_delay(2);
         response_wait[side] = axi_delay(3);
+        if (axi_prompt) begin
+          address_wait[side] = 0;
+          response_wait[side] = 0;
+        end
         address_pending[side] = 1'b1;
         address_on[side] = address_wait[side] == 0;
         response_on[side] = response_wait[side] == 0 && !axi_hold[side];
         if (side == SIDE_WRITE) begin
           data_wait = axi_delay(2);
+          if (axi_prompt) data_wait = 0;
           data_pending = 1'b1;
           data_on = data_wait == 0;
           axil_awaddr <= axi_address[side];
@@ -907,6 +1006,22 @@
     axil_rready <= response_on[SIDE_READ];
   end
 
+  // no address or data handshake at a ctl_clk edge at which rst_n is sampled 0
+  bit axi_reset_watch = 1'b0;
+
+  always @(posedge ctl_clk) begin
+    if (axi_reset_watch && rst_n === 1'b0) begin
+      if (axil_awvalid && axil_awready === 1'b1) fail("write address accepted while rst_n holds the unit in reset");
+      if (axil_wvalid && axil_wready === 1'b1) fail("write data accepted while rst_n holds the unit in reset");
+      if (axil_arvalid && axil_arready === 1'b1) fail("read address accepted while rst_n holds the unit in reset");
+    end
+  end
+
+  // the readies' timing from rst_n assumes that it changes only in the clk cycle after a ctl_clk edge
+  always @(rst_n) begin
+    if (axi_reset_watch && ctl_clk !== 1'b1) fail("rst_n changed in the second clk cycle of a ctl_clk cycle");
+  end
+
   task automatic axi_start(input bit write, input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                            input bit hold);
     int side;
@@ -1325,6 +1440,10 @@
     hold_tile = -1;
     returns_held.delete();
     watching = 1'b0;
+    aimed.delete();
+    tag_watch = 1'b0;
+    axi_prompt = 1'b0;
+    axi_reset_watch = 1'b0;
   endtask
 
   function automatic bit expanded_now(int tile);
@@ -4406,6 +4525,321 @@
     check_counters("bit 2 cleared");
   endtask
 
+  // L2 returns whose tags name no read in flight, each of which must be accepted and dropped: taken at the edge at
+  // which the unit loads a read with the same tag, waiting in the return buffer behind a line that the metadata cache
+  // has not taken while the unit loads a read with the same tag, and taken while a read with the same tag waits for
+  // l2_rd_req_ready
+
+  function automatic void aim_stray(input int aim, input bit meta);
+    stray_aim_t entry;
+    entry.aim = aim;
+    entry.meta = meta;
+    aimed.push_back(entry);
+  endfunction
+
+  task automatic wait_strays(input int count, input int limit, input string what);
+    int waited;
+    waited = 0;
+    while ((aimed.size() > 0 || strays_accepted < count) && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (strays_accepted < count)
+      fail($sformatf("%s: %0d returns with tags that name no read in flight not accepted", what,
+                     count - strays_accepted));
+  endtask
+
+  function automatic int reads_accepted();
+    return reads_meta + reads_form + reads_sector;
+  endfunction
+
+  task automatic test_stray_return_tags();
+    bit [31:0] epoch0;
+    int first;
+    int tiles[48];
+    int line;
+    int accepted;
+    int returned;
+    int reads;
+    int waited;
+    test_name = "stray_return_tags";
+    epoch0 = rng.word();
+    fresh_run(epoch0);
+
+    // three sets of four metadata lines with four tiles in each, requested in turn across the four lines
+    first = tile_cluster(96);
+    foreach (tiles[i]) begin
+      line = 4 * (i / 16) + i % 4;
+      tiles[i] = first + 8 * line + 2 * ((i % 16) / 4);
+      case ((i % 16) / 4)
+        0: new_planes(tiles[i], epoch0 - 1);
+        1: new_expanded(tiles[i], epoch0);
+        2: model.add_clear(tiles[i], epoch0);
+        default: new_planes(tiles[i], epoch0 - 2, 0, i % 32 == 15);
+      endcase
+    end
+    tag_watch = 1'b1;
+    latency_min = 20;
+    latency_max = 30;
+    bring_up();
+
+    // a stray at every edge while the line reads are loaded, each with the lowest tag that no read holds
+    accepted = strays_accepted;
+    for (int i = 0; i < 24; i++) aim_stray(AIM_LOWEST, i % 2 == 0);
+    for (int i = 0; i < 16; i++) request(tiles[i], i % 3, i / 4);
+    wait_strays(accepted + 24, 200, "strays as the line reads are loaded");
+    drain();
+    wait_quiet();
+    check_memory("strays as the line reads are loaded");
+    check_counters("strays as the line reads are loaded");
+
+    // the third and fourth lines held, so that the stray follows the second line into the return buffer while the
+    // cache fills the first, whose tiles then load their reads
+    latency_min = 20;
+    latency_max = 20;
+    returns_held.push_back(model.meta_addr(tiles[18]));
+    returns_held.push_back(model.meta_addr(tiles[19]));
+    returned = meta_returns;
+    for (int i = 16; i < 32; i++) request(tiles[i], i % 3, i / 4 % 4);
+    waited = 0;
+    while (meta_returns < returned + 2 && waited < 400) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (meta_returns < returned + 2) fail($sformatf("%0d of 2 metadata lines returned", meta_returns - returned));
+    accepted = strays_accepted;
+    aim_stray(AIM_LOWEST, 1'b0);
+    wait_strays(accepted + 1, 100, "stray behind a line in the return buffer");
+    cycles(60);
+    returns_held.delete();
+    drain();
+    wait_quiet();
+    check_memory("stray behind a line in the return buffer");
+    check_counters("stray behind a line in the return buffer");
+
+    // every read held by l2_rd_req_ready until a stray with its tag, or with its tag and bit 6 inverted, is taken
+    latency_min = 20;
+    latency_max = 30;
+    rd_ready_percent = 0;
+    cycles(2);
+    for (int i = 32; i < 48; i++) request(tiles[i], i % 3, i / 4 % 4);
+    for (int held = 0; held < 64; held++) begin
+      waited = 0;
+      while (!(l2_rd_req_valid === 1'b1 && !rd_ready_q) && (outstanding.num() > 0 || sampler_queue.size() > 0) &&
+             waited < 400) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (l2_rd_req_valid !== 1'b1) break;
+      accepted = strays_accepted;
+      aim_stray(AIM_HELD, held % 2 == 1);
+      wait_strays(accepted + 1, 100, "stray with the tag of a read not yet accepted");
+      cycles(2);
+      reads = reads_accepted();
+      rd_ready_percent = 100;
+      waited = 0;
+      while (reads_accepted() == reads && waited < 20) begin
+        @(negedge clk);
+        waited++;
+      end
+      rd_ready_percent = 0;
+    end
+    rd_ready_percent = 100;
+    drain();
+    wait_quiet();
+    check_memory("strays with the tag of a read not yet accepted");
+    check_counters("strays with the tag of a read not yet accepted");
+  endtask
+
+  // a stray with the tag of each read the L2 has just returned, at the next edge
+
+  task automatic test_stray_return_repeated();
+    bit [31:0] epoch0;
+    int first;
+    int returned;
+    int accepted;
+    int count;
+    int waited;
+    test_name = "stray_return_repeated";
+    epoch0 = rng.word();
+    fresh_run(epoch0);
+    first = tile_cluster(32);
+    for (int i = 0; i < 16; i++) begin
+      case (i % 4)
+        0, 3: new_planes(first + 2 * i, epoch0 - 1);
+        1: new_expanded(first + 2 * i, epoch0);
+        default: model.add_clear(first + 2 * i, epoch0);
+      endcase
+    end
+    tag_watch = 1'b1;
+    latency_min = 20;
+    latency_max = 30;
+    bring_up();
+    accepted = strays_accepted;
+    count = 0;
+    returned = meta_returns + form_returns + sector_returns;
+    for (int i = 0; i < 16; i++) request(first + 2 * i, i % 3, i % 4);
+    waited = 0;
+    while ((outstanding.num() > 0 || sampler_queue.size() > 0) && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+      if (meta_returns + form_returns + sector_returns > returned && count < 64) begin
+        returned = meta_returns + form_returns + sector_returns;
+        aim_stray(AIM_REPEAT, 1'b0);
+        count++;
+      end
+    end
+    wait_strays(accepted + count, 200, "strays repeating a returned tag");
+    drain();
+    wait_quiet();
+    check_memory("strays repeating a returned tag");
+    check_counters("strays repeating a returned tag");
+  endtask
+
+  // sampler traffic over tiles that share metadata cache entries, with strays at random edges, each with a free tag
+  // drawn at the edge before it is taken
+
+  task automatic test_stray_return_random();
+    bit [31:0] epoch0;
+    tile_list_t tiles;
+    tile_list_t group;
+    int first;
+    int accepted;
+    int injected;
+    int percent;
+    bit hold;
+    longint start;
+    test_name = "stray_return_random";
+    epoch0 = rng.word();
+    fresh_run(epoch0);
+    first = tile_cluster(3 * 128) & ~127;
+    for (int i = 0; i < 3; i++) begin
+      group = place_set(first + 128 * i, 32, 45, 35, 10, 6, epoch0 - 40, 200);
+      foreach (group[j]) tiles.push_back(group[j]);
+    end
+    tag_watch = 1'b1;
+    bring_up();
+    steady_epochs = 1'b1;
+    accepted = strays_accepted;
+    injected = 0;
+    for (int phase = 0; phase < 5; phase++) begin
+      latency_min = rng.range(1, 30);
+      latency_max = latency_min + rng.range(0, 40);
+      rd_ready_percent = rng.range(40, 100);
+      wr_ready_percent = rng.range(50, 100);
+      ret_credit_delay = rng.range(0, 6);
+      ret_credit_jitter = rng.range(0, 8);
+      steady_period = rng.range(20, 150);
+      steady_next = cycle + steady_period;
+      percent = rng.range(2, 12);
+      hold = rng.chance(40);
+      note($sformatf("phase %0d: L2 latency %0d to %0d, read ready %0d%%, strays at %0d%% of edges", phase,
+                     latency_min, latency_max, rd_ready_percent, percent));
+      start = cycle;
+      while (cycle - start < 600) begin
+        while (sampler_queue.size() < 4) request_random(tiles[rng.range(0, tiles.size() - 1)]);
+        if (rng.chance(percent)) begin
+          aim_stray(rng.range(AIM_LOWEST, AIM_REPEAT), rng.chance(50));
+          injected++;
+        end
+        ret_credit_hold = hold && cycle - start >= 200 && cycle - start < 300;
+        @(negedge clk);
+      end
+    end
+    drain();
+    wait_strays(accepted + injected, 2000, "random strays");
+    steady_epochs = 1'b0;
+    send_epoch(backend_epoch + 500);
+    wait_quiet(100);
+    note($sformatf("%0d strays accepted", strays_accepted - accepted));
+    check_memory("random strays");
+    check_counters("random strays");
+  endtask
+
+  // AXI4-Lite accesses around an rst_n that falls and rises just after ctl_clk rising edges. An access presented as
+  // rst_n falls must wait for its end, and one presented in the first ctl_clk cycle after it is performed as usual.
+
+  task automatic reset_after_ctl_edge(input int length);
+    if (ctl_clk !== 1'b1) @(negedge clk);
+    rst_n = 1'b0;
+    sw_enable = 1'b0;
+    sw_writeback_disable = 1'b0;
+    cycles(length);
+    rst_n = 1'b1;
+    reset_end_cycle = cycle;
+  endtask
+
+  task automatic test_axi_ready_in_reset();
+    bit [31:0] epoch0;
+    bit [31:0] value;
+    bit [31:0] data;
+    bit [31:0] status;
+    bit [1:0] write_resp;
+    bit [1:0] read_resp;
+    bit [1:0] resp;
+    bit write;
+    bit read;
+    int target;
+    string when;
+    test_name = "axi_ready_in_reset";
+    epoch0 = rng.word();
+    fresh_run(epoch0);
+    target = tile_cluster(8) + 2;
+    new_planes(target, epoch0 - 1);
+    model.add_clear(target + 1, epoch0);
+    reset_both();
+    cycles(20);
+
+    // no epoch after each rst_n, so that STATUS reads 0
+    resend_hold = 1'b1;
+    axi_prompt = 1'b1;
+    axi_reset_watch = 1'b1;
+    for (int low = 2; low <= 6; low += 2) begin
+      for (int kind = 0; kind < 4; kind++) begin
+        write = kind != 1;
+        read = kind != 0;
+        value = rng.word();
+        write_resp = RESP_NONE;
+        read_resp = RESP_NONE;
+        status = '1;
+        when = kind < 3 ? $sformatf("as a %0d-cycle rst_n fell", low) : $sformatf("after a %0d-cycle rst_n", low);
+        while (ctl_clk !== 1'b0) @(negedge clk);
+        if (kind == 3) begin
+          reset_after_ctl_edge(low);
+          @(negedge clk);
+        end
+        fork
+          if (write) axi_write(REG_CLEAR_DEPTH, value, write_resp);
+          if (read) axi_read(REG_STATUS, status, read_resp);
+          if (kind < 3) reset_after_ctl_edge(low);
+        join
+        if (write && write_resp != RESP_OKAY)
+          fail($sformatf("write of CLEAR_DEPTH presented %s answered %b", when, write_resp));
+        if (read && read_resp != RESP_OKAY) fail($sformatf("read of STATUS presented %s answered %b", when, read_resp));
+        else if (read && status != 32'h0)
+          fail($sformatf("read of STATUS presented %s gave %h, expected 00000000", when, status));
+        if (write) begin
+          axi_read(REG_CLEAR_DEPTH, data, resp);
+          if (resp != RESP_OKAY || data != value)
+            fail($sformatf("CLEAR_DEPTH written %s reads %h with response %b, expected %h", when, data, resp, value));
+        end
+        cycles(4);
+      end
+    end
+    axi_prompt = 1'b0;
+    axi_reset_watch = 1'b0;
+    resend_hold = 1'b0;
+
+    configure();
+    wait_ready();
+    request(target + 1, FOOT_ROWS, 1);
+    request(target, FOOT_QUAD, 2);
+    drain();
+    wait_quiet();
+    check_memory("AXI4-Lite accesses at rst_n edges");
+    check_counters("AXI4-Lite accesses at rst_n edges");
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
@@ -4452,6 +4886,10 @@
       "disable_planes": test_disable_planes();
       "disable_open_entries": test_disable_open_entries();
       "disable_cleared": test_disable_cleared();
+      "stray_return_tags": test_stray_return_tags();
+      "stray_return_random": test_stray_return_random();
+      "stray_return_repeated": test_stray_return_repeated();
+      "axi_ready_in_reset": test_axi_ready_in_reset();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
@@ -4482,7 +4920,8 @@
       names = {names, "slot_replacement_order", "track_replacement_order", "track_reserve_pairs", "cache_fill_pace",
                "ctl_axi_reset_outputs", "ctl_enable_early", "cache_reset_pulse", "cache_reset_held_pair",
                "line_reads_held", "line_staged_beside_miss", "line_invalidate_groups", "arb_clear_in_stream",
-               "arb_stray_return"};
+               "arb_stray_return", "stray_return_tags", "stray_return_repeated",
+               "stray_return_random", "axi_ready_in_reset"};
     foreach (names[i]) run_test(names[i]);
     test_name = list;
   endtask
