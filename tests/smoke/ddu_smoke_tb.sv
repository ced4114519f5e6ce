module ddu_smoke_tb;

  localparam logic [31:0] TILE_BASE = 32'h0000_1000;
  localparam logic [31:0] PLANE_BASE = 32'h0000_8000;
  localparam logic [31:0] META_BASE = 32'h0000_9000;
  localparam logic [31:0] CLEAR_DEPTH = 32'h3f00_0000;

  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         samp_req_valid = 1'b0;
  logic [63:0]  samp_req_data = '0;
  logic         samp_req_credit;
  logic         samp_ret_valid;
  logic [7:0]   samp_ret_id;
  logic [511:0] samp_ret_data;
  logic         samp_ret_credit = 1'b0;
  logic         l2_rd_req_valid;
  logic [31:0]  l2_rd_req_addr;
  logic [6:0]   l2_rd_req_tag;
  logic         l2_rd_req_ready = 1'b0;
  logic         l2_rd_ret_valid = 1'b0;
  logic [6:0]   l2_rd_ret_tag = '0;
  logic [511:0] l2_rd_ret_data = '0;
  logic         l2_rd_ret_ready;
  logic         l2_wr_valid;
  logic [31:0]  l2_wr_addr;
  logic [511:0] l2_wr_data;
  logic [63:0]  l2_wr_be;
  logic         l2_wr_ready = 1'b0;
  logic         epoch_valid = 1'b0;
  logic [31:0]  epoch_value = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [19:0]  scan_out;

  ddu dut (
    .clk             (clk),
    .ctl_clk         (ctl_clk),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .samp_req_valid  (samp_req_valid),
    .samp_req_data   (samp_req_data),
    .samp_req_credit (samp_req_credit),
    .samp_ret_valid  (samp_ret_valid),
    .samp_ret_id     (samp_ret_id),
    .samp_ret_data   (samp_ret_data),
    .samp_ret_credit (samp_ret_credit),
    .l2_rd_req_valid (l2_rd_req_valid),
    .l2_rd_req_addr  (l2_rd_req_addr),
    .l2_rd_req_tag   (l2_rd_req_tag),
    .l2_rd_req_ready (l2_rd_req_ready),
    .l2_rd_ret_valid (l2_rd_ret_valid),
    .l2_rd_ret_tag   (l2_rd_ret_tag),
    .l2_rd_ret_data  (l2_rd_ret_data),
    .l2_rd_ret_ready (l2_rd_ret_ready),
    .l2_wr_valid     (l2_wr_valid),
    .l2_wr_addr      (l2_wr_addr),
    .l2_wr_data      (l2_wr_data),
    .l2_wr_be        (l2_wr_be),
    .l2_wr_ready     (l2_wr_ready),
    .epoch_valid     (epoch_valid),
    .epoch_value     (epoch_value),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (4'hf),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .scan_en         (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // both clocks change in the same time step
  always begin
    #0.5;
    clk = ~clk;
    if (clk) begin
      ctl_clk = ~ctl_clk;
    end
  end

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void report(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // no unknown control output once reset has acted, and no unknown payload with its valid
  logic seen_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_reset <= 1'b1;
    end
    if (seen_reset && rst_n) begin
      if ($isunknown({samp_req_credit, samp_ret_valid, l2_rd_req_valid, l2_rd_ret_ready, l2_wr_valid, axil_awready,
                      axil_wready, axil_bvalid, axil_arready, axil_rvalid, scan_out})) begin
        report("unknown control output");
      end
      if (samp_ret_valid && $isunknown({samp_ret_id, samp_ret_data})) begin
        report("unknown sampler return");
      end
      if (l2_rd_req_valid && $isunknown({l2_rd_req_addr, l2_rd_req_tag})) begin
        report("unknown read request");
      end
      if (l2_wr_valid && $isunknown({l2_wr_addr, l2_wr_data, l2_wr_be})) begin
        report("unknown write");
      end
      if ((axil_bvalid && $isunknown(axil_bresp)) || (axil_rvalid && $isunknown({axil_rresp, axil_rdata}))) begin
        report("unknown response");
      end
    end
  end

  // l2 model: random latency, one line's accesses kept in order
  int           latency_min = 12;
  int           latency_max = 12;
  int           read_ready_percent = 100;
  int           write_ready_percent = 100;
  logic [511:0] memory [logic [31:0]];
  logic [31:0]  pending_addr [$];
  logic [6:0]   pending_tag [$];
  logic [511:0] pending_data [$];
  longint       pending_due [$];
  longint       last_due [logic [31:0]];
  bit           line_written [logic [31:0]];
  int           reads_seen = 0;
  int           writes_seen = 0;

  function automatic logic [511:0] line_at(logic [31:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return '0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && l2_rd_req_valid && l2_rd_req_ready) begin
      longint due;
      due = cycle + longint'($urandom_range(latency_max, latency_min));
      if (last_due.exists(l2_rd_req_addr) && last_due[l2_rd_req_addr] >= due) begin
        due = last_due[l2_rd_req_addr] + 1;
      end
      last_due[l2_rd_req_addr] = due;
      if (line_written.exists(l2_rd_req_addr)) begin
        report($sformatf("read of line %h while its write-back is in progress", l2_rd_req_addr));
      end
      pending_addr.push_back(l2_rd_req_addr);
      pending_tag.push_back(l2_rd_req_tag);
      pending_data.push_back(line_at(l2_rd_req_addr));
      pending_due.push_back(due);
      reads_seen++;
    end
    if (rst_n && l2_wr_valid && l2_wr_ready) begin
      logic [511:0] line;
      line = line_at(l2_wr_addr);
      for (int b = 0; b < 64; b++) begin
        if (l2_wr_be[b]) begin
          line[8*b +: 8] = l2_wr_data[8*b +: 8];
        end
      end
      memory[l2_wr_addr] = line;
      writes_seen++;
      if (l2_wr_be == '1 && l2_wr_addr >= TILE_BASE && l2_wr_addr < PLANE_BASE && (l2_wr_addr - TILE_BASE) % 4 == 0) begin
        line_written[META_BASE + (l2_wr_addr - TILE_BASE) / 32] = 1'b1;
      end
      if (l2_wr_be != '1) begin
        line_written.delete(l2_wr_addr);
      end
    end
  end

  logic return_taken = 1'b0;

  always @(posedge clk) begin
    return_taken <= l2_rd_ret_valid && l2_rd_ret_ready;
  end

  always @(negedge clk) begin
    l2_rd_req_ready <= rst_n && $urandom_range(99) < read_ready_percent;
    l2_wr_ready <= rst_n && $urandom_range(99) < write_ready_percent;
    if (!rst_n) begin
      l2_rd_ret_valid <= 1'b0;
      pending_addr.delete();
      pending_tag.delete();
      pending_data.delete();
      pending_due.delete();
      line_written.delete();
    end else if (!l2_rd_ret_valid || return_taken) begin
      int chosen;
      chosen = -1;
      for (int p = 0; p < pending_due.size(); p++) begin
        if (pending_due[p] <= cycle && (chosen < 0 || pending_due[p] < pending_due[chosen])) begin
          chosen = p;
        end
      end
      if (chosen >= 0) begin
        l2_rd_ret_valid <= 1'b1;
        l2_rd_ret_tag <= pending_tag[chosen];
        l2_rd_ret_data <= pending_data[chosen];
        pending_addr.delete(chosen);
        pending_tag.delete(chosen);
        pending_data.delete(chosen);
        pending_due.delete(chosen);
      end else begin
        l2_rd_ret_valid <= 1'b0;
      end
    end
  end

  // axi4-lite master
  logic [1:0] write_response_expected = 2'b00;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge ctl_clk);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = value;
    axil_bready = 1'b1;
    fork
      begin
        @(posedge ctl_clk iff axil_awready);
        @(negedge ctl_clk);
        axil_awvalid = 1'b0;
      end
      begin
        @(posedge ctl_clk iff axil_wready);
        @(negedge ctl_clk);
        axil_wvalid = 1'b0;
      end
    join
    @(posedge ctl_clk iff axil_bvalid);
    if (axil_bresp != write_response_expected) begin
      report($sformatf("write to %h answered %b", address, axil_bresp));
    end
    @(negedge ctl_clk);
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge ctl_clk);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    @(posedge ctl_clk iff axil_arready);
    @(negedge ctl_clk);
    axil_arvalid = 1'b0;
    @(posedge ctl_clk iff axil_rvalid);
    value = axil_rdata;
    @(negedge ctl_clk);
    axil_rready = 1'b0;
  endtask

  // reference depth
  function automatic logic [31:0] to_depth(longint value);
    int     top;
    int     exponent;
    int     shift;
    longint kept;
    longint rest;
    longint half;
    if (value <= 0) begin
      return 32'h0000_0000;
    end
    if (value >= 64'h1_0000_0000) begin
      return 32'h3f80_0000;
    end
    top = 31;
    while (value[top] == 1'b0) begin
      top--;
    end
    exponent = top - 32 + 127;
    if (top > 23) begin
      shift = top - 23;
      kept = value >>> shift;
      rest = value & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept++;
      end
      if (kept == (64'd1 << 24)) begin
        kept = kept >>> 1;
        exponent++;
      end
    end else begin
      kept = value << (23 - top);
    end
    return {1'b0, 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [2047:0] expand_form(logic [511:0] form, int count);
    logic [2047:0] samples;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        int     plane;
        longint sum;
        plane = int'(form[384 + 2*(8*y + x) +: 2]);
        sum = longint'({32'd0, form[96*plane +: 32]});
        sum += longint'(x) * longint'(signed'(form[96*plane + 32 +: 32]));
        sum += longint'(y) * longint'(signed'(form[96*plane + 64 +: 32]));
        samples[32*(8*y + x) +: 32] = plane < count ? to_depth(sum) : 32'd0;
      end
    end
    return samples;
  endfunction

  function automatic logic [511:0] footprint_of(logic [2047:0] samples, logic [1:0] footprint, logic [1:0] index);
    logic [511:0] word;
    for (int k = 0; k < 16; k++) begin
      int x;
      int y;
      int half;
      int k8;
      half = k / 8;
      k8 = k % 8;
      case (footprint)
        2'd1: begin
          y = 2 * (k8 / 2) + half;
          x = 2 * int'(index) + k8 % 2;
        end
        2'd2: begin
          y = 4 * int'(index[1]) + 2 * (k8 / 4) + half;
          x = 4 * int'(index[0]) + k8 % 4;
        end
        default: begin
          y = 2 * int'(index) + half;
          x = k8;
        end
      endcase
      word[32*k +: 32] = samples[32*(8*y + x) +: 32];
    end
    return word;
  endfunction

  // memory contents of the test tiles
  logic [2047:0] tile_depth [int];
  logic [511:0]  forms [int];

  task automatic set_meta(int tile, logic [1:0] state, logic [2:0] count, logic [31:0] stamp);
    logic [511:0] line;
    line = line_at(META_BASE + 32'(tile / 8));
    line[64*(tile % 8) +: 64] = {stamp, 27'h5a5a5a0, count, state};
    memory[META_BASE + 32'(tile / 8)] = line;
  endtask

  function automatic logic [511:0] make_form(int seed, int count, bit bad_selector);
    logic [511:0] form;
    form = '0;
    for (int p = 0; p < 4; p++) begin
      form[96*p +: 32] = 32'h2000_0000 + 32'(seed) * 32'h0110_0000 + 32'(p) * 32'h1800_0000;
      form[96*p + 32 +: 32] = (p % 2 == 0) ? 32'h0080_0000 + 32'(seed) : -32'sh0040_1234;
      form[96*p + 64 +: 32] = (p == 3) ? 32'h4000_0000 : 32'h0030_0000 - 32'(seed);
    end
    for (int j = 0; j < 64; j++) begin
      form[384 + 2*j +: 2] = 2'((j * 7 + seed) % count);
    end
    if (bad_selector) begin
      form[384 + 2*9 +: 2] = 2'(count);
    end
    return form;
  endfunction

  task automatic make_planes(int tile, int count, bit bad_selector, logic [31:0] stamp);
    forms[tile] = make_form(tile, count, bad_selector);
    memory[PLANE_BASE + 32'(tile)] = forms[tile];
    tile_depth[tile] = expand_form(forms[tile], count);
    set_meta(tile, 2'd1, 3'(count), stamp);
  endtask

  task automatic make_expanded(int tile);
    logic [2047:0] samples;
    for (int s = 0; s < 64; s++) begin
      samples[32*s +: 32] = 32'h3e00_0000 + 32'(tile * 64 + s);
    end
    tile_depth[tile] = samples;
    for (int sector = 0; sector < 4; sector++) begin
      memory[TILE_BASE + 32'(4 * tile + sector)] = samples[512*sector +: 512];
    end
    set_meta(tile, 2'd2, 3'd0, 32'd7);
  endtask

  task automatic make_clear(int tile);
    logic [2047:0] samples;
    for (int s = 0; s < 64; s++) begin
      samples[32*s +: 32] = CLEAR_DEPTH;
    end
    tile_depth[tile] = samples;
    set_meta(tile, 2'd0, 3'd0, 32'd7);
  endtask

  // sampler
  int           request_credits = 0;
  int           outstanding = 0;
  logic [7:0]   next_id = 8'd1;
  logic [511:0] expected [logic [7:0]];
  longint       sent_cycle [logic [7:0]];
  longint       latency_last = 0;
  longint       latency_longest = 0;
  longint       bank_bytes = 0;
  int           clear_returns = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_credits <= 0;
    end else if (samp_req_credit) begin
      request_credits <= request_credits + 1;
    end
  end

  int     credit_delay_max = 0;
  longint credit_due [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding = 0;
      expected.delete();
    end
    if (rst_n && samp_ret_valid) begin
      credit_due.push_back(cycle + longint'($urandom_range(credit_delay_max)));
      if (!expected.exists(samp_ret_id)) begin
        report($sformatf("return with unknown id %0d", samp_ret_id));
      end else begin
        if (samp_ret_data !== expected[samp_ret_id]) begin
          report($sformatf("id %0d: data %h, expected %h", samp_ret_id, samp_ret_data, expected[samp_ret_id]));
        end
        latency_last = cycle - sent_cycle[samp_ret_id];
        if (latency_last > latency_longest) begin
          latency_longest = latency_last;
        end
        if (expected[samp_ret_id] !== {16{CLEAR_DEPTH}}) begin
          bank_bytes += 64;
        end else begin
          clear_returns++;
        end
        expected.delete(samp_ret_id);
      end
      outstanding--;
    end
    if (rst_n && request_credits + outstanding > 16) begin
      report($sformatf("%0d credits and %0d requests outstanding", request_credits, outstanding));
    end
  end

  always @(negedge clk) begin
    samp_ret_credit <= 1'b0;
    if (!rst_n) begin
      credit_due.delete();
    end else if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      samp_ret_credit <= 1'b1;
      void'(credit_due.pop_front());
    end
  end

  task automatic request(int tile, logic [1:0] footprint, logic [1:0] index);
    logic [1:0] shape;
    @(negedge clk);
    while (request_credits == 0) begin
      @(negedge clk);
    end
    request_credits--;
    shape = footprint == 2'd3 ? 2'd0 : footprint;
    expected[next_id] = footprint_of(tile_depth[tile], shape, index);
    samp_req_valid = 1'b1;
    samp_req_data = {28'h0, next_id, index, footprint, 24'(tile)};
    @(posedge clk);
    sent_cycle[next_id] = cycle;
    outstanding++;
    next_id++;
    @(negedge clk);
    samp_req_valid = 1'b0;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (outstanding != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding != 0) begin
      report($sformatf("%0d requests never returned", outstanding));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] seen;
    axil_read(address, seen);
    if (seen !== value) begin
      report($sformatf("%s reads %0d, expected %0d", name, seen, value));
    end
  endtask

  task automatic check_written_back(int tile, int count);
    logic [511:0] line;
    for (int sector = 0; sector < 4; sector++) begin
      if (line_at(TILE_BASE + 32'(4 * tile + sector)) !== tile_depth[tile][512*sector +: 512]) begin
        report($sformatf("tile %0d sector %0d not written back", tile, sector));
      end
    end
    line = line_at(META_BASE + 32'(tile / 8));
    if (line[64*(tile % 8) +: 8] !== {3'b000, 3'(count), 2'b10}) begin
      report($sformatf("tile %0d metadata byte %h", tile, line[64*(tile % 8) +: 8]));
    end
  endtask

  task automatic start_unit();
    logic [31:0] status;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    axil_write(12'h008, TILE_BASE);
    axil_write(12'h00c, PLANE_BASE);
    axil_write(12'h010, META_BASE);
    axil_write(12'h014, CLEAR_DEPTH);
    axil_write(12'h000, 32'd1);
    status = '0;
    while (status[0] == 1'b0) begin
      axil_read(12'h004, status);
    end
    $display("ready at cycle %0d", cycle);
  endtask

  task automatic basic();
    logic [31:0] status;
    int          reads_before;

    make_planes(5, 2, 1'b0, 32'd100);
    make_planes(4, 2, 1'b1, 32'd50);
    make_expanded(6);
    make_clear(7);
    start_unit();

    // planes, expanded, clear and a format error
    request(5, 2'd0, 2'd0);
    request(5, 2'd2, 2'd3);
    request(6, 2'd1, 2'd1);
    request(7, 2'd0, 2'd2);
    request(6, 2'd3, 2'd3);
    request(4, 2'd2, 2'd0);
    drain(2000);
    expect_register(12'h020, 32'd6, "REQUESTS");
    expect_register(12'h024, 32'd2, "EXPANSIONS");
    expect_register(12'h028, 32'd1, "FILLS");
    expect_register(12'h030, 32'd1, "FORMAT_ERRORS");
    expect_register(12'h034, 32'd1, "META_MISSES");

    // staged hit, no l2 traffic
    reads_before = reads_seen;
    request(5, 2'd1, 2'd2);
    drain(100);
    if (reads_seen != reads_before) begin
      report($sformatf("staged hit read the l2"));
    end
    $display("staged hit latency %0d", latency_last);
    if (latency_last > 5) begin
      report($sformatf("staged hit took %0d cycles", latency_last));
    end

    // write-back once the epoch retires
    @(negedge clk);
    epoch_valid = 1'b1;
    epoch_value = 32'd99;
    @(negedge clk);
    epoch_valid = 1'b0;
    repeat (100) @(negedge clk);
    expect_register(12'h02c, 32'd0, "WRITEBACKS");
    @(negedge clk);
    epoch_valid = 1'b1;
    epoch_value = 32'd100;
    @(negedge clk);
    epoch_valid = 1'b0;
    repeat (100) @(negedge clk);
    expect_register(12'h02c, 32'd1, "WRITEBACKS");
    expect_register(12'h018, 32'd100, "RETIRED_EPOCH");
    check_written_back(5, 2);

    // invalidate, then the tile comes back from its sectors
    axil_write(12'h000, 32'd3);
    status = 32'd2;
    while (status[1] == 1'b1) begin
      axil_read(12'h004, status);
    end
    reads_before = reads_seen;
    request(5, 2'd0, 2'd1);
    request(4, 2'd0, 2'd1);
    drain(2000);
    expect_register(12'h028, 32'd2, "FILLS");
    expect_register(12'h024, 32'd3, "EXPANSIONS");
    expect_register(12'h030, 32'd2, "FORMAT_ERRORS");
    expect_register(12'h02c, 32'd1, "WRITEBACKS");
    if (reads_seen - reads_before != 6) begin
      report($sformatf("after invalidation %0d l2 reads, expected 6", reads_seen - reads_before));
    end

  endtask

  // random traffic over tiles that share metadata lines and cache entries
  int          tiles [$];
  int          tile_kind [int];
  logic [63:0] tile_entry [int];
  int          tile_count [int];
  logic [31:0] epoch_base = 32'hffff_fe00;
  int          requests_sent = 0;

  task automatic make_random_tiles(int number);
    int tile;
    while (tiles.size() < number) begin
      tile = int'($urandom_range(2047));
      if (!tile_kind.exists(tile)) begin
        int   kind;
        int   count;
        logic [31:0] stamp;
        kind = int'($urandom_range(99));
        stamp = epoch_base + 32'($urandom_range(600));
        tiles.push_back(tile);
        if (kind < 40) begin
          count = int'($urandom_range(4, 1));
          make_planes(tile, count, 1'b0, stamp);
          tile_kind[tile] = 1;
        end else if (kind < 48) begin
          count = int'($urandom_range(3, 1));
          make_planes(tile, count, 1'b1, stamp);
          tile_kind[tile] = 4;
        end else if (kind < 51) begin
          count = kind == 48 ? 0 : 5 + int'($urandom_range(2));
          forms[tile] = make_form(tile, 4, 1'b0);
          memory[PLANE_BASE + 32'(tile)] = forms[tile];
          tile_depth[tile] = '0;
          set_meta(tile, 2'd1, 3'(count), stamp);
          tile_kind[tile] = 4;
        end else if (kind < 75) begin
          make_expanded(tile);
          tile_kind[tile] = 2;
        end else if (kind < 95) begin
          make_clear(tile);
          tile_kind[tile] = 0;
        end else begin
          make_clear(tile);
          set_meta(tile, 2'd3, 3'd0, 32'd7);
          tile_kind[tile] = 3;
        end
        tile_count[tile] = count;
      end
    end
    foreach (tiles[t]) begin
      tile_entry[tiles[t]] = line_at(META_BASE + 32'(tiles[t] / 8))[64*(tiles[t] % 8) +: 64];
    end
  endtask

  task automatic send_epochs(int cycles);
    logic [31:0] epoch;
    epoch = epoch_base;
    for (int waited = 0; waited < cycles; waited += 50) begin
      repeat (50) @(negedge clk);
      epoch_valid = 1'b1;
      epoch_value = epoch;
      @(negedge clk);
      epoch_valid = 1'b0;
      epoch = epoch + 32'($urandom_range(12));
    end
  endtask

  task automatic random_requests(int cycles, int percent, int locality);
    int recent [$];
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      samp_req_valid = 1'b0;
      if (rst_n && request_credits > 0 && int'($urandom_range(99)) < percent) begin
        int         tile;
        logic [1:0] footprint;
        logic [1:0] index;
        if (recent.size() != 0 && int'($urandom_range(99)) < locality) begin
          tile = recent[$urandom_range(recent.size() - 1)];
        end else begin
          tile = tiles[$urandom_range(tiles.size() - 1)];
          recent.push_back(tile);
          if (recent.size() > 24) begin
            void'(recent.pop_front());
          end
        end
        footprint = 2'($urandom_range(3));
        index = 2'($urandom_range(3));
        while (expected.exists(next_id)) begin
          next_id++;
        end
        request_credits--;
        expected[next_id] = footprint_of(tile_depth[tile], footprint == 2'd3 ? 2'd0 : footprint, index);
        sent_cycle[next_id] = cycle + 1;
        samp_req_valid = 1'b1;
        samp_req_data = {28'h0, next_id, index, footprint, 24'(tile)};
        next_id++;
        outstanding++;
        requests_sent++;
      end
    end
    @(negedge clk);
    samp_req_valid = 1'b0;
  endtask

  bit sectors_may_hold_depth = 1'b0;

  task automatic check_memory();
    int changed;
    changed = 0;
    foreach (tiles[t]) begin
      int          tile;
      logic [63:0] entry;
      tile = tiles[t];
      entry = line_at(META_BASE + 32'(tile / 8))[64*(tile % 8) +: 64];
      if (entry !== tile_entry[tile]) begin
        if (tile_kind[tile] != 1) begin
          report($sformatf("tile %0d of kind %0d: entry %h changed to %h", tile, tile_kind[tile], tile_entry[tile], entry));
        end else if (entry !== {tile_entry[tile][63:8], 3'b000, 3'(tile_count[tile]), 2'b10}) begin
          report($sformatf("tile %0d: entry %h written as %h", tile, tile_entry[tile], entry));
        end else begin
          changed++;
          for (int sector = 0; sector < 4; sector++) begin
            if (line_at(TILE_BASE + 32'(4 * tile + sector)) !== tile_depth[tile][512*sector +: 512]) begin
              report($sformatf("tile %0d sector %0d wrong after write-back", tile, sector));
            end
          end
        end
      end else if (tile_kind[tile] != 2) begin
        for (int sector = 0; sector < 4; sector++) begin
          if (memory.exists(TILE_BASE + 32'(4 * tile + sector))
              && !(sectors_may_hold_depth && tile_kind[tile] == 1
                   && line_at(TILE_BASE + 32'(4 * tile + sector)) === tile_depth[tile][512*sector +: 512])) begin
            report($sformatf("tile %0d of kind %0d: sector %0d written", tile, tile_kind[tile], sector));
          end
        end
      end
    end
    $display("%0d tiles written back", changed);
    expect_register(12'h02c, 32'(changed), "WRITEBACKS");
  endtask

  task automatic stress();
    make_random_tiles(240);
    latency_min = 5;
    latency_max = 80;
    read_ready_percent = 70;
    write_ready_percent = 60;
    credit_delay_max = 6;
    start_unit();
    fork
      send_epochs(30000);
      random_requests(25000, 70, 75);
    join
    drain(5000);
    @(negedge clk);
    epoch_valid = 1'b1;
    epoch_value = epoch_base + 32'd2000;
    @(negedge clk);
    epoch_valid = 1'b0;
    repeat (3000) @(negedge clk);
    $display("%0d requests, %0d l2 reads, %0d l2 writes", requests_sent, reads_seen, writes_seen);
    expect_register(12'h020, 32'(requests_sent), "REQUESTS");
    check_memory();
  endtask

  task automatic workload();
    longint start_bytes;
    longint start_cycle;
    for (int t = 0; t < 40; t++) begin
      if (t % 5 == 4) begin
        make_clear(1000 + t);
      end else if (t % 2 == 0) begin
        make_planes(1000 + t, 3, 1'b0, epoch_base);
      end else begin
        make_expanded(1000 + t);
      end
      tiles.push_back(1000 + t);
      tile_kind[1000 + t] = t % 5 == 4 ? 0 : t % 2 == 0 ? 1 : 2;
    end
    latency_min = 20;
    latency_max = 20;
    start_unit();
    @(negedge clk);
    epoch_valid = 1'b1;
    epoch_value = epoch_base;
    @(negedge clk);
    epoch_valid = 1'b0;
    random_requests(2000, 100, 80);
    start_bytes = bank_bytes;
    start_cycle = cycle;
    random_requests(4000, 100, 80);
    $display("clear returns %0d, requests %0d", clear_returns, requests_sent);
    $display("staged bytes per cycle %0.2f over %0d cycles", real'(bank_bytes - start_bytes) / real'(cycle - start_cycle),
             cycle - start_cycle);
    drain(2000);
  endtask

  task automatic configure();
    logic [31:0] status;
    axil_write(12'h008, TILE_BASE);
    axil_write(12'h00c, PLANE_BASE);
    axil_write(12'h010, META_BASE);
    axil_write(12'h014, CLEAR_DEPTH);
    axil_write(12'h000, 32'd1);
    status = '0;
    while (status[0] == 1'b0) begin
      axil_read(12'h004, status);
    end
  endtask

  logic [31:0] epoch_now;

  task automatic notify(logic [31:0] value);
    @(negedge clk);
    epoch_valid = 1'b1;
    epoch_value = value;
    @(negedge clk);
    epoch_valid = 1'b0;
  endtask

  task automatic advance_epochs(int cycles);
    for (int waited = 0; waited < cycles; waited += 40) begin
      repeat (38) @(negedge clk);
      notify(epoch_now);
      epoch_now = epoch_now + 32'($urandom_range(10));
    end
  endtask

  // rst_n cuts traffic at random points; every write-back must leave its tile correct
  task automatic reset_test();
    logic [31:0] seen;
    make_random_tiles(160);
    latency_min = 5;
    latency_max = 60;
    read_ready_percent = 80;
    write_ready_percent = 50;
    credit_delay_max = 4;
    sectors_may_hold_depth = 1'b1;
    epoch_now = epoch_base;
    start_unit();
    for (int round = 0; round < 8; round++) begin
      fork
        advance_epochs(1500 + 200 * round);
        random_requests(1500 + 200 * round, 80, 70);
      join
      repeat ($urandom_range(40)) @(negedge clk);
      if (round == 3) begin
        // a write accepted before rst_n falls is answered with SLVERR and has no effect
        write_response_expected = 2'b10;
        fork
          axil_write(12'h008, 32'h1234_5678);
          begin
            do begin
              @(posedge ctl_clk);
            end while (!(axil_awvalid && axil_awready));
            @(negedge clk);
            rst_n = 1'b0;
            repeat ($urandom_range(4, 1)) @(negedge clk);
            rst_n = 1'b1;
          end
        join
      end else begin
        rst_n = 1'b0;
        repeat ($urandom_range(4, 1)) @(negedge clk);
        rst_n = 1'b1;
      end
      write_response_expected = 2'b00;
      if (round == 3) begin
        axil_read(12'h008, seen);
        if (seen != 32'd0) begin
          report($sformatf("write cut by rst_n took effect: %h", seen));
        end
      end
      configure();
      notify(epoch_now);
    end
    drain(5000);
    notify(epoch_base + 32'd2000);
    repeat (3000) @(negedge clk);
    check_memory_after_resets();
  endtask

  task automatic check_memory_after_resets();
    foreach (tiles[t]) begin
      int          tile;
      logic [63:0] entry;
      tile = tiles[t];
      entry = line_at(META_BASE + 32'(tile / 8))[64*(tile % 8) +: 64];
      if (entry !== tile_entry[tile] && (tile_kind[tile] != 1 || entry !== {tile_entry[tile][63:8], 3'b000,
                                                                             3'(tile_count[tile]), 2'b10})) begin
        report($sformatf("tile %0d of kind %0d: entry %h changed to %h", tile, tile_kind[tile], tile_entry[tile], entry));
      end
      for (int sector = 0; sector < 4; sector++) begin
        if (tile_kind[tile] == 1 && entry !== tile_entry[tile]) begin
          if (line_at(TILE_BASE + 32'(4 * tile + sector)) !== tile_depth[tile][512*sector +: 512]) begin
            report($sformatf("tile %0d sector %0d wrong after write-back", tile, sector));
          end
        end else if (tile_kind[tile] != 2 && memory.exists(TILE_BASE + 32'(4 * tile + sector))
                     && !(tile_kind[tile] == 1 && line_at(TILE_BASE + 32'(4 * tile + sector)) === tile_depth[tile][512*sector +: 512])) begin
          report($sformatf("tile %0d of kind %0d: sector %0d written", tile, tile_kind[tile], sector));
        end
      end
    end
  endtask

  // lines that share one group of metadata cache entries
  task automatic conflict_test();
    for (int k = 0; k < 12; k++) begin
      for (int j = 0; j < 3; j++) begin
        int tile;
        tile = 40 + 128 * k + 2 * j;
        tiles.push_back(tile);
        if ((k + j) % 3 == 0) begin
          make_planes(tile, 2, 1'b0, epoch_base);
          tile_kind[tile] = 1;
        end else if ((k + j) % 3 == 1) begin
          make_expanded(tile);
          tile_kind[tile] = 2;
        end else begin
          make_clear(tile);
          tile_kind[tile] = 0;
        end
        tile_count[tile] = 2;
      end
    end
    latency_min = 1;
    latency_max = 6;
    read_ready_percent = 100;
    write_ready_percent = 20;
    start_unit();
    notify(epoch_base + 32'd5);
    random_requests(6000, 90, 0);
    drain(3000);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (test == "stress") begin
      stress();
    end else if (test == "workload") begin
      workload();
    end else if (test == "conflict") begin
      conflict_test();
    end else if (test == "reset") begin
      reset_test();
    end else begin
      basic();
    end
    $display("longest return %0d cycles", latency_longest);
    if (errors == 0) begin
      $display("SMOKE PASS at cycle %0d", cycle);
    end else begin
      $display("SMOKE FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL, watchdog");
    $finish;
  end

endmodule
