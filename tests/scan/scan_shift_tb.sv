// ============================================================================
// scan_shift_tb.sv : flush and random pattern through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  // CHAINS, MAX_LENGTH, LENGTH and INVERT, written by scripts/scan_shift.py
  `include "scan_shift_chains.svh"

  localparam int STIMULUS = 3 * MAX_LENGTH;
  localparam int CYCLES   = STIMULUS + MAX_LENGTH + 1;
  localparam int REPORTED = 4;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit                pattern [CHAINS][STIMULUS];
  int                errors  [CHAINS];
  int                checked [CHAINS];

  // 100 MHz shift clock, on every clock port
  always #5 clock = ~clock;

  `include "scan_shift_dut.svh"

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Zeros and ones each fill the longest chain once, then a 32-bit
  // xorshift sequence of its own seed runs through each chain.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int step = 0; step < STIMULUS; step++) begin
        if (step < MAX_LENGTH) begin
          pattern[chain][step] = 1'b0;
        end else if (step < 2 * MAX_LENGTH) begin
          pattern[chain][step] = 1'b1;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][step] = state[0];
        end
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // scan_in changes on the falling edge. A bit driven before rising edge n
  // leaves a chain of length L on scan_out after rising edge n + L - 1.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int  source;
        logic expected;
        source = cycle - LENGTH[chain];
        if (source >= 0 && source < STIMULUS) begin
          expected = pattern[chain][source] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORTED) begin
              $display("chain %0d: cycle %0d bit %0d scan_out %b, expected %b",
                       chain, cycle, source, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < STIMULUS) ? pattern[chain][cycle] : 1'b0;
      end
    end

    // ========================================================================
    // Result
    // ========================================================================

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %0d bits checked, %0d mismatches",
                 chain, LENGTH[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] != STIMULUS) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $error("scan shift failed");
      end else begin
        $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
      end
    end
    $finish;
  end

endmodule
