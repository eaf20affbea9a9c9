// Scan shift flush through every chain of the netlist

`timescale 1ns / 1ps

module rss_scan_tb;

  // Lengths and inversions traced from the netlist
  `include "scan_chains.svh"

  localparam int PATTERN_LENGTH = LONGEST_CHAIN + 1024;
  localparam int CYCLES = LONGEST_CHAIN + PATTERN_LENGTH;
  localparam int HALF_PERIOD = 5;

  logic scan_clk;
  logic scan_mode;
  logic scan_enable;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic core_rst_n;
  logic cfg_rst_n;
  logic noc_rst_n;

  // Functional inputs and clocks are left floating, so that a four-state
  // simulator shows any path from them into a chain as X
  rss dut (
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .noc_rst_n   (noc_rst_n)
  );

  bit stream [CHAIN_COUNT][CYCLES];
  logic observed [CHAIN_COUNT][CYCLES];
  int seed;
  bit [31:0] state;
  int errors;
  int mismatches;
  int unknowns;
  int found;
  int chain;
  int cycle;
  int delay;
  bit expected;
  logic sample;
  string lengths;

  function automatic int chain_length(int chain);
    return CHAIN_LENGTHS[32 * chain +: 32];
  endfunction

  function automatic string polarity(bit inverted);
    if (inverted) begin
      return "inverting";
    end
    return "non-inverting";
  endfunction

  // Whether a chain's output follows an input after a delay from then on
  function automatic bit follows(int source, int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (stream[source][cycle - delay] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // One xorshift sequence for each chain
    for (chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e37_79b9 * (seed * CHAIN_COUNT + chain + 1);
      for (cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[chain][cycle] = state[31];
      end
    end

    // Shift mode from time zero. The shift constraints leave the resets
    // free, so they are held asserted for the first half and released for
    // the second. No scan flop has an asynchronous reset, so neither half
    // may disturb a chain.
    scan_clk = 0;
    scan_mode = 1;
    scan_enable = 1;
    scan_in = '0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    noc_rst_n = 0;
    #(4 * HALF_PERIOD);

    // Input changes on the falling edge; the output is sampled just before
    // the rising edge, after every earlier edge has settled
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == CYCLES / 2) begin
        core_rst_n = 1;
        cfg_rst_n = 1;
        noc_rst_n = 1;
      end
      for (chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(HALF_PERIOD - 1);
      for (chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #1;
      scan_clk = 1;
      #(HALF_PERIOD);
      scan_clk = 0;
    end

    // Compare each chain after it is loaded
    errors = 0;
    for (chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatches = 0;
      unknowns = 0;
      for (cycle = chain_length(chain); cycle < CYCLES; cycle++) begin
        expected = stream[chain][cycle - chain_length(chain)] ^ CHAIN_INVERSIONS[chain];

        // Copied first: Icarus misreads $isunknown on an indexed array word
        sample = observed[chain][cycle];
        if ($isunknown(sample)) begin
          unknowns++;
        end else if (sample !== expected) begin
          mismatches++;
        end
      end
      if (mismatches == 0 && unknowns == 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits compared, pass", chain, chain_length(chain), polarity(CHAIN_INVERSIONS[chain]), CYCLES - chain_length(chain));
        continue;
      end
      errors++;
      $display("chain %0d: %0d flops, %0d mismatches and %0d unknown bits at scan_out[%0d] FAIL", chain, chain_length(chain), mismatches, unknowns, chain);

      // Which input, delay and inversion the output follows instead
      found = 0;
      for (int source = 0; source < CHAIN_COUNT; source++) begin
        for (delay = 0; delay < CYCLES - 64; delay++) begin
          for (int inverted = 0; inverted < 2; inverted++) begin
            if (follows(source, chain, delay, inverted)) begin
              $display("chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d cycles, %s", chain, chain, source, delay, polarity(inverted));
              found = 1;
            end
          end
        end
      end
      if (!found) begin
        $display("chain %0d: scan_out[%0d] follows no scan input", chain, chain);
      end
    end

    if (errors == 0) begin
      lengths = "";
      for (chain = 0; chain < CHAIN_COUNT; chain++) begin
        lengths = {lengths, $sformatf(" %0d", chain_length(chain))};
      end
      $display("SCAN PASS: %0d chains flushed, %0d cycles, lengths%s", CHAIN_COUNT, CYCLES, lengths);
      $finish;
    end else begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", errors, CHAIN_COUNT);
    end
  end

endmodule
