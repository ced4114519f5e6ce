module ddu_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         samp_ret_credit,
  output logic         credit_available,
  input  logic         credit_take,
  output logic         credit_returned,

  input  logic         clear_push,
  input  logic [7:0]   clear_id,
  output logic         clear_space,
  output logic         clear_pending,
  output logic         clear_popped,
  input  logic [31:0]  clear_depth,

  input  logic         staged_valid,
  input  logic [7:0]   staged_id,
  input  logic [511:0] staged_data,

  output logic         samp_ret_valid,
  output logic [7:0]   samp_ret_id,
  output logic [511:0] samp_ret_data,

  input  logic         credits_enabled,
  output logic         samp_req_credit,
  output logic         credits_issued
);

  logic [4:0] credits;
  logic       credit_in;
  logic [4:0] credits_more;
  logic [4:0] credits_less;
  logic [7:0] clear_queue [4];
  logic [1:0] clear_head;
  logic [1:0] clear_tail;
  logic [2:0] clear_count;
  logic       returning;
  logic [4:0] owed;
  logic [4:0] sent;
  logic       pulse;

  // return credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 5'd16;
    end else begin
      credit_in <= samp_ret_credit;
      credits <= credit_take ? credits_less : credits_more;
    end
  end

  // the late take only selects between two sums
  assign credits_more = credits + 5'(credit_in);
  assign credits_less = credits_more - 5'd1;
  assign credit_available = credits != 5'd0;
  assign credit_returned = credit_in;

  // clear returns wait for a cycle without staged data
  assign clear_space = clear_count != 3'd4;
  assign clear_pending = clear_count != 3'd0;
  assign clear_popped = !staged_valid && clear_count != 3'd0;
  assign returning = staged_valid || clear_popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_head <= '0;
      clear_tail <= '0;
      clear_count <= '0;
    end else begin
      if (clear_push) begin
        clear_tail <= clear_tail + 2'd1;
      end
      if (clear_popped) begin
        clear_head <= clear_head + 2'd1;
      end
      clear_count <= clear_count + 3'(clear_push) - 3'(clear_popped);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_clear
    ddu_gated_register #(
      .WIDTH (8)
    ) u_id (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clear_push && clear_tail == 2'(q)),
      .d       (clear_id),
      .q       (clear_queue[q])
    );
  end

  // sampler return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samp_ret_valid <= 1'b0;
    end else begin
      samp_ret_valid <= returning;
    end
  end

  always_ff @(posedge clk) begin
    samp_ret_id <= staged_valid ? staged_id : clear_queue[clear_head];
  end

  ddu_gated_register #(
    .WIDTH (512)
  ) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (returning),
    .d       (staged_valid ? staged_data : {16{clear_depth}}),
    .q       (samp_ret_data)
  );

  // request credits, sixteen at start and then one for each return
  assign pulse = credits_enabled && (owed != 5'd0 || returning);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 5'd16;
      sent <= '0;
      samp_req_credit <= 1'b0;
    end else begin
      owed <= owed + 5'(returning) - 5'(pulse);
      samp_req_credit <= pulse;
      if (pulse && sent != 5'd16) begin
        sent <= sent + 5'd1;
      end
    end
  end

  assign credits_issued = sent == 5'd16;

endmodule
