`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int FUNCTIONAL_CYCLES = 64;

  // TESTER CLOCKS
  // Both clocks run at 100 MHz in every phase, pclk 3 ns behind clk.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 pclk = ~pclk;
  end

  `include "scan_shift_dut.svh"

  // PATTERNS
  // Every run draws the same values in the same order, so that runs which differ only in +scan_in_run give
  // the design the same load and the same functional inputs. In the functional cycles, run 0 holds scan_in at
  // 0, run 1 drives random values and run 2 their inverse, so that every scan_in takes both values in every
  // cycle and a flop that takes scan_in in any cycle differs from run 0 in run 1 or run 2.
  bit pattern [CHAINS][EDGES];
  logic [FUNCTIONAL_BITS-1:0] functional_values [FUNCTIONAL_CYCLES];
  logic [CHAINS-1:0] toggled_scan_in [FUNCTIONAL_CYCLES];
  int unsigned seed = 1;
  int scan_in_run = 0;
  string run_name;
  // With +scan_out_low=1 (the final netlist, whose scan outputs are gated by scan_en), every scan_out must be low at
  // every falling clk edge of the functional cycles.
  int scan_out_low = 0;
  int scan_out_high_cycles = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_out_low=%d", scan_out_low));
    void'($value$plusargs("scan_in_run=%d", scan_in_run));
    run_name = scan_in_run == 0 ? "held" : scan_in_run == 1 ? "toggled" : "inverted";
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < EDGES; bit_index++) begin
        pattern[chain][bit_index] = bit'($urandom_range(1, 0));
      end
    end
    for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) begin
      for (int bit_index = 0; bit_index < FUNCTIONAL_BITS; bit_index++) begin
        functional_values[cycle][bit_index] = 1'($urandom_range(1, 0));
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        toggled_scan_in[cycle][chain] = 1'($urandom_range(1, 0));
      end
    end
  end

  // SHIFT AND CHECK
  // After n rising edges the last flop of a chain of length L holds bit n - L of its pattern, inverted
  // once for each inverting flop on the way.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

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
  endtask

  // FUNCTIONAL CYCLES
  // The chains hold the last bits of the shift pattern. Both clocks get FUNCTIONAL_CYCLES rising edges with
  // scan_en and test_mode at 0 and the resets released, then scan_en returns to 1 at a falling edge of clk.
  task automatic run_functional();
    @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) begin
      functional_in = functional_values[cycle];
      case (scan_in_run)
        0: scan_in = '0;
        1: scan_in = toggled_scan_in[cycle];
        default: scan_in = ~toggled_scan_in[cycle];
      endcase
      @(negedge clk);
      if (scan_out !== '0) scan_out_high_cycles++;
    end
    scan_en = 1'b1;
    test_mode = 1'b1;
    functional_in = '0;
    scan_in = '0;
  endtask

  // UNLOAD
  // Bit k of a chain's unload is the state of the flop k places before scan_out. Had the functional cycles
  // changed nothing, it would be the shift pattern carried on by k edges.
  logic unloaded [CHAINS][EDGES];
  int changed [CHAINS];
  int functional_edges [2] = '{0, 0};

  always @(posedge clk) if (!scan_en) functional_edges[0]++;
  always @(posedge pclk) if (!scan_en) functional_edges[1]++;

  // A clock that is high when scan_en rises has had its last functional edge, so its first bit waits for the
  // falling edge.
  task automatic unload(input bit on_pclk);
    for (int edges = 0; edges < EDGES; edges++) begin
      if (edges > 0 || (on_pclk ? pclk : clk)) begin
        if (on_pclk) @(negedge pclk);
        else @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_on_pclk[chain] != on_pclk || edges >= chain_length[chain]) continue;
        unloaded[chain][edges] = scan_out[chain];
        if (scan_out[chain] !== (pattern[chain][EDGES + edges - chain_length[chain]] ^ chain_inversions[chain][0]))
          changed[chain]++;
      end
    end
  endtask

  task automatic write_unload();
    int file;
    string bits;
    file = $fopen({"unload_", run_name, ".txt"}, "w");
    if (file == 0) begin
      $display("SCAN FUNC FAIL: cannot write the unload");
      $fatal(1);
    end
    $fwrite(file, "cycles %0d %0d\n", functional_edges[0], functional_edges[1]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits = "";
      for (int edges = 0; edges < chain_length[chain]; edges++) begin
        case (unloaded[chain][edges])
          1'b0: bits = {bits, "0"};
          1'b1: bits = {bits, "1"};
          1'bz: bits = {bits, "z"};
          default: bits = {bits, "x"};
        endcase
      end
      $fwrite(file, "%0d %0d %0s\n", chain, changed[chain], bits);
    end
    $fclose(file);
  endtask

  // SEQUENCE AND VERDICT
  initial begin
    int failed;
    int total_changed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      changed[chain] = 0;
    end
    #1;
    fork
      shift(1'b0);
      shift(1'b1);
    join

    failed = 0;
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

    run_functional();
    if (scan_out_low != 0) begin
      if (scan_out_high_cycles != 0) begin
        $display("SCAN SHIFT FAIL: scan_out not low in %0d of %0d functional cycles", scan_out_high_cycles,
                 FUNCTIONAL_CYCLES);
        $fatal(1);
      end
      $display("SCAN OUT LOW PASS: every scan_out low in %0d functional cycles", FUNCTIONAL_CYCLES);
    end
    fork
      unload(1'b0);
      unload(1'b1);
    join
    write_unload();
    total_changed = 0;
    for (int chain = 0; chain < CHAINS; chain++) total_changed += changed[chain];
    $display("functional cycles with scan_in %0s: %0d clk and %0d pclk cycles, %0d flops changed state", run_name,
             functional_edges[0], functional_edges[1], total_changed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20.0 * (2 * EDGES + FUNCTIONAL_CYCLES) + 1000.0);
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1);
  end

endmodule
