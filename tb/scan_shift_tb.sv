// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chains traced in the netlist under test
  `include "scan_shift_chains.svh"

  localparam int WALK_BITS = 32;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_OUTPUTS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  real period_ns = 4.0;
  int margin = 256;
  int seed = 1;
  int cycles;
  int longest;
  bit stimulus [SCAN_PORTS][$];
  logic observed [SCAN_PORTS][$];

  // Step a 32-bit xorshift generator
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Count the bits that match a chain of the given length and polarity
  function automatic int matching_bits(int chain, int length, bit inverted, int window);
    int count = 0;
    for (int cycle = length; cycle < length + window; cycle++) begin
      if (observed[chain][cycle] === (stimulus[chain][cycle - length] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Check one chain and print its verdict
  function automatic bit check_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    int mismatched = 0;
    int unknown = 0;
    int first_error = -1;
    int known_from = -1;
    string where = $sformatf("CHAIN %0d scan_in[%0d] -> scan_out[%0d]", chain, chain, CHAIN_OUTPUT[chain]);

    for (int cycle = cycles - 1; cycle >= 0; cycle--) begin
      if ($isunknown(observed[chain][cycle])) begin
        break;
      end
      known_from = cycle;
    end
    if (length < 0) begin
      $display("%s: FAIL, not traced, output known from cycle %0d", where, known_from);
      return 1'b0;
    end
    for (int cycle = length; cycle < cycles; cycle++) begin
      logic expected = stimulus[chain][cycle - length] ^ CHAIN_INVERTED[chain];
      if ($isunknown(observed[chain][cycle])) begin
        unknown++;
      end else if (observed[chain][cycle] !== expected) begin
        mismatched++;
      end else begin
        continue;
      end
      if (first_error < 0) begin
        first_error = cycle;
      end
    end
    if (mismatched == 0 && unknown == 0) begin
      $display("%s: PASS, length %0d, %s, %0d bits checked, output known from cycle %0d", where, length,
               CHAIN_INVERTED[chain] ? "inverted" : "not inverted", cycles - length, known_from);
      return 1'b1;
    end
    $display("%s: FAIL, length %0d, %0d wrong and %0d unknown of %0d bits, first at cycle %0d, known from cycle %0d",
             where, length, mismatched, unknown, cycles - length, first_error, known_from);

    // Look for the length and polarity that the output does follow
    begin
      int best = -1;
      int best_length = 0;
      bit best_inverted = 1'b0;
      for (int candidate = 0; candidate + margin <= cycles; candidate++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          int count = matching_bits(chain, candidate, polarity[0], margin);
          if (count > best) begin
            best = count;
            best_length = candidate;
            best_inverted = polarity[0];
          end
        end
      end
      $display("%s: output follows a chain of length %0d, %s, on %0d of %0d bits", where, best_length,
               best_inverted ? "inverted" : "not inverted", best, margin);
    end
    return 1'b0;
  endfunction

  initial begin
    int failed;
    int unsigned state;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    if (margin < WALK_BITS) begin
      $fatal(1, "margin must be at least %0d", WALK_BITS);
    end

    // Lengths and patterns: a walking one, then pseudo-random bits
    longest = 0;
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    cycles = longest + margin;
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      state = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);
      if (state == 0) begin
        state = 1;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < WALK_BITS) begin
          stimulus[chain].push_back(cycle == 4 + chain % (WALK_BITS - 8));
        end else begin
          state = next_random(state);
          stimulus[chain].push_back(state[16]);
        end
      end
    end
    $display("- %s: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns, seed %0d", DESIGN_NAME,
             SCAN_PORTS, longest, cycles, period_ns, seed);

    // Shift every chain at once, sampling each output before the next rising edge
    // The netlist starts from X, so an output stays unknown until its chain has been flushed.
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
        observed[chain].push_back(scan_out[CHAIN_OUTPUT[chain]]);
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(period_ns / 2) shift_clock = 1'b1;
      #(period_ns / 2) shift_clock = 1'b0;
      if (cycle % 500 == 0 || cycle == cycles - 1) begin
        $display("- shift cycle %0d of %0d at %0.1f ns", cycle + 1, cycles, $realtime);
      end
    end

    // Verdict per chain and overall
    failed = 0;
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      if (!check_chain(chain)) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %s", SCAN_PORTS, DESIGN_NAME);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains of %s", failed, SCAN_PORTS, DESIGN_NAME);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
