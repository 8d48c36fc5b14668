`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // TESTER CLOCKS
  // Both clocks shift at 100 MHz, pclk 3 ns behind clk.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 pclk = ~pclk;
  end

  `include "scan_shift_dut.svh"

  // PATTERNS
  bit pattern [CHAINS][EDGES];
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < EDGES; bit_index++) begin
        pattern[chain][bit_index] = bit'($urandom_range(1, 0));
      end
    end
  end

  // SHIFT AND CHECK
  // After n rising edges the last flop of a chain of length L holds bit n - L of its pattern, inverted
  // once for each inverting flop on the way.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit done [2];

  task automatic shift(input bit on_pclk);
    for (int edges = 0; edges < EDGES; edges++) begin
      if (edges > 0) begin
        if (on_pclk) @(negedge pclk);
        else @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_on_pclk[chain] != on_pclk) continue;
        if (edges >= chain_length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][edges - chain_length[chain]] ^ chain_inversions[chain][0])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = edges - chain_length[chain];
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end
    done[on_pclk] = 1'b1;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    #1;
    fork
      shift(1'b0);
      shift(1'b1);
    join
  end

  // VERDICT
  initial begin
    int failed;
    failed = 0;
    wait (done[0] && done[1]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] == 0) failed++;
      $display("chain %0d on %0s: length %0d, inversions %0d, %0d bits checked, %0d mismatches%s%s", chain,
               chain_on_pclk[chain] ? "pclk" : "clk", chain_length[chain], chain_inversions[chain],
               checked[chain], mismatches[chain],
               mismatches[chain] != 0 ? $sformatf(" (first at bit %0d)", first_mismatch[chain]) : "",
               (mismatches[chain] != 0 || checked[chain] == 0) ? "  FAIL" : "  PASS");
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20.0 * EDGES + 1000.0);
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1);
  end

endmodule
