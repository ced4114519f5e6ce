`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit [SHIFTS-1:0] pattern [CHAINS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  // both clock ports take the 100 MHz scan clock in shift
  always #5 clk = ~clk;

  ddu dut (
    .clk(clk),
    .ctl_clk(clk),
    .rst_n(1'b1),
    .ctl_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        pattern[chain][bit_index] = $urandom;
      end
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end

    // every flop starts unknown, so a chain's output is known only once the
    // first pattern bit has passed all of its flops
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle + 1;
        end
        if (cycle + 1 >= LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle + 1 - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    $display("chain  traced  shifted  mismatches of %0d", SHIFTS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7d  %10d", chain, LENGTH[chain], first_known[chain], mismatches[chain]);
      if (first_known[chain] != LENGTH[chain] || mismatches[chain] != 0) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed_chains, CHAINS);
    end else begin
      $display("scan shift: pass, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
