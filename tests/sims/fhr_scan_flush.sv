// Scan flush driver and checker

`timescale 1ns/1ps

module fhr_scan_flush #(
  parameter int WIDTH = 2
) (
  output logic             scan_clk,
  output logic             scan_en,
  output logic             test_mode,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  `include "chains.svh"

  localparam realtime HALF_PERIOD = 5ns;
  localparam int WALK_RUNS = 16;

  int longest;
  int pattern_bits;
  int cycles;
  int seed;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int misses [CHAINS];
  int unknown [CHAINS];
  int failures;

  initial begin
    scan_clk = 1'b0;
    forever #HALF_PERIOD scan_clk = ~scan_clk;
  end

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (CHAINS != WIDTH) begin
      $error("scan-flush: %0d chains traced for %0d scan ports", CHAINS, WIDTH);
    end

    // Build each chain's pattern, longer than the longest chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    pattern_bits = longest + 2 * WALK_RUNS * (WALK_RUNS + 1) / 2 + 64;
    cycles = pattern_bits + longest + 2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      pattern[chain] = new[cycles];
      position = 0;

      // Walk runs of rising length, then random bits
      for (int run = 1; run <= WALK_RUNS; run++) begin
        for (int bit_index = 0; bit_index < 2 * run; bit_index++) begin
          pattern[chain][position] = (bit_index < run) ^ chain[0];
          position++;
        end
      end
      void'($urandom(seed * 97 + chain));
      while (position < cycles) begin
        pattern[chain][position] = $urandom() & 1;
        position++;
      end
    end
    $display("scan-flush: %0d chains, longest %0d flops, %0d pattern bits, %0d cycles of scan_clk",
             CHAINS, longest, pattern_bits, cycles);

    // Shift: sample before each rising edge, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int lag;
        logic expected;
        lag = cycle - CHAIN_LENGTH[chain];
        if (!CHAIN_TRACED[chain] || lag < 0 || lag >= pattern_bits) begin
          continue;
        end
        expected = pattern[chain][lag] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end
        if (scan_out[chain] !== expected) begin
          misses[chain]++;
          if (misses[chain] <= 3) begin
            $display("scan-flush: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     chain, cycle, scan_out[chain], expected, lag);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 4000 == 0) begin
        $display("scan-flush: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_TRACED[chain]) begin
        $display("scan-flush: chain %0d not shifted, its trace failed (%s): FAIL", chain, CHAIN_PROBLEM[chain]);
        failures++;
      end else if (misses[chain] != 0 || checked[chain] != pattern_bits) begin
        $display("scan-flush: chain %0d, %0d flops: %0d of %0d bits wrong, %0d unknown: FAIL",
                 chain, CHAIN_LENGTH[chain], misses[chain], checked[chain], unknown[chain]);
        failures++;
      end else begin
        $display("scan-flush: chain %0d, %0d flops: %0d bits seen after exactly %0d cycles, %s: PASS",
                 chain, CHAIN_LENGTH[chain], checked[chain], CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverted" : "true");
      end
    end
    if (failures != 0) begin
      $error("scan-flush: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
