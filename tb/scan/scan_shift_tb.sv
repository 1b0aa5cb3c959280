`timescale 1ns/10ps
// Scan shift through every chain of one level at once
module scan_shift_tb;

  // LEVEL, CHAINS, LONGEST and LENGTH of the level's chain list
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 5.0;
  localparam int  SIGNATURE = 32;
  localparam int  PATTERN   = 64;
  localparam int  MARGIN    = 16;
  localparam int  CYCLES    = LONGEST + PATTERN + MARGIN;
  localparam int  REPORTED  = 4;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // the level with test_mode and scan_en at 1, resets inactive, other inputs 0
  `include "scan_dut.svh"

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // Each chain gets a one at the place of its own number in a field of
  // zeros, then bits of its own LFSR, then ones until the end. A chain that
  // is longer or shorter than its list, or that takes bits from another
  // chain, shows the one or the LFSR bits at the wrong cycle.
  task automatic make_stimulus();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h2F1B);
      if (lfsr == '0)
        lfsr = 16'h0001;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < SIGNATURE) begin
          stimulus[chain][cycle] = cycle == chain % SIGNATURE;
        end else if (cycle < PATTERN) begin
          stimulus[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          stimulus[chain][cycle] = 1'b1;
        end
      end
    end
  endtask

  // the number of flops and the polarity that explain what a chain gave out
  function automatic int apparent_length(int chain, output bit inverted);
    bit same;
    for (int length = 1; length + PATTERN <= CYCLES; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        same = 1'b1;
        for (int cycle = length; same && cycle < CYCLES; cycle++)
          same = observed[chain][cycle] === (stimulus[chain][cycle - length] ^ polarity[0]);
        if (same) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  int errors = 0;
  int flops = 0;

  initial begin
    make_stimulus();

    // shift: sample what the last edge put out, then set the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // Every flop of the chain inverts, so scan_out gives the bit that went
    // in LENGTH edges before, inverted when LENGTH is odd.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  length;
      int  mismatches;
      int  unknowns;
      int  apparent;
      bit  inverted;
      logic expected;

      length = LENGTH[chain];
      flops += length;
      mismatches = 0;
      unknowns = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        expected = stimulus[chain][cycle - length] ^ length[0];
        if ($isunknown(observed[chain][cycle])) begin
          unknowns++;
          if (unknowns + mismatches <= REPORTED)
            $display("chain %0d: scan_out is %b at cycle %0d, after the chain has been filled",
                     chain, observed[chain][cycle], cycle);
        end else if (observed[chain][cycle] !== expected) begin
          mismatches++;
          if (unknowns + mismatches <= REPORTED)
            $display("chain %0d: scan_out is %b at cycle %0d, %b expected", chain, observed[chain][cycle],
                     cycle, expected);
        end
      end
      if (unknowns + mismatches > 0) begin
        apparent = apparent_length(chain, inverted);
        if (apparent == 0)
          $display("chain %0d: %0d wrong and %0d unknown bits, and no chain length explains them",
                   chain, mismatches, unknowns);
        else
          $display("chain %0d: %0d wrong and %0d unknown bits, it shifts as %0d flops%s where the list has %0d",
                   chain, mismatches, unknowns, apparent, inverted == apparent[0] ? "" : " with an inversion",
                   length);
        errors += unknowns + mismatches;
      end
    end

    $display("scan shift %s: %0d chains, %0d flops, %0d cycles, %0d errors", LEVEL, CHAINS, flops, CYCLES,
             errors);
    if (errors > 0)
      $error("scan shift of %s failed", LEVEL);
    $finish;
  end

endmodule
