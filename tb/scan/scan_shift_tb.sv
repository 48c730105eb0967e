// Shifts a known sequence through every scan chain of a routed netlist and finds where it comes out.
`timescale 1ps/1ps

module tb;

  `include "scan_shift_chains.svh"

  localparam int HALF_PERIOD [2] = '{340, 1000};  // core_clk, fab_clk
  localparam int RUN_BITS = 48;
  localparam int PRBS_PERIOD = 32767;
  localparam int PRBS_STRIDE = 1931;
  localparam int MAX_CYCLES = CORE_CYCLES > FAB_CYCLES ? CORE_CYCLES : FAB_CYCLES;
  localparam int CYCLES [2] = '{CORE_CYCLES, FAB_CYCLES};

  logic [1:0] clock = '0;
  logic reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // SEQUENCE
  // Runs of ones, zeros and alternating bits, then a 15-bit PRBS that starts
  // at a different place for every chain, so that crossed chains fail.
  bit prbs [PRBS_PERIOD];

  function automatic bit sequence_bit(int chain, int cycle);
    if (cycle < 16)
      return 1'b1;
    if (cycle < 32)
      return 1'b0;
    if (cycle < RUN_BITS)
      return cycle[1];
    return prbs[(cycle - RUN_BITS + chain * PRBS_STRIDE) % PRBS_PERIOD];
  endfunction

  // SHIFT
  // Inputs change on the falling edge, and outputs are sampled just before
  // the rising one, so a chain of n flops returns bit t at cycle t + n.
  logic record [CHAINS][MAX_CYCLES];

  task automatic shift(int domain);
    for (int cycle = 0; cycle < CYCLES[domain]; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (CHAIN_DOMAIN[chain] == domain)
          scan_in[chain] = sequence_bit(chain, cycle);
      #(HALF_PERIOD[domain]);
      for (int chain = 0; chain < CHAINS; chain++)
        if (CHAIN_DOMAIN[chain] == domain)
          record[chain][cycle] = scan_out[chain];
      clock[domain] = 1'b1;
      #(HALF_PERIOD[domain]);
      clock[domain] = 1'b0;
    end
  endtask

  // ALIGNMENT
  function automatic bit aligned(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < CYCLES[CHAIN_DOMAIN[chain]]; cycle++)
      if (record[chain][cycle] !== (sequence_bit(chain, cycle - delay) ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int unknown_bits(int chain, int first);
    int count = 0;
    for (int cycle = first; cycle < CYCLES[CHAIN_DOMAIN[chain]]; cycle++)
      if ($isunknown(record[chain][cycle]))
        count++;
    return count;
  endfunction

  initial begin
    automatic bit [14:0] lfsr = 15'h1;
    automatic int passed = 0;
    automatic int failed = 0;

    for (int index = 0; index < PRBS_PERIOD; index++) begin
      prbs[index] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[1], lfsr[14:1]};
    end

    // Functional resets are held inactive, because scan_mode keeps them
    // from the scan flops anyway. The plusarg resets_asserted holds them low.
    if ($test$plusargs("resets_asserted"))
      reset_n = 1'b0;

    fork
      if (CORE_CYCLES > 0) shift(0);
      if (FAB_CYCLES > 0) shift(1);
    join

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int domain = CHAIN_DOMAIN[chain];
      automatic int length = -1;
      automatic bit inverted = 1'b0;
      automatic string clock_name = domain ? "fab_clk" : "core_clk";
      automatic string expected = EXPECTED_LENGTH[chain] < 0 ? "nothing (trace failed)" :
        $sformatf("%0d %s", EXPECTED_LENGTH[chain], EXPECTED_INVERTED[chain] ? "inverted" : "true");

      for (int delay = 0; delay + PATTERN_BITS <= CYCLES[domain] && length < 0; delay++)
        for (int polarity = 0; polarity < 2 && length < 0; polarity++)
          if (aligned(chain, delay, polarity)) begin
            length = delay;
            inverted = polarity;
          end

      if (length >= 0 && length == EXPECTED_LENGTH[chain] && inverted == EXPECTED_INVERTED[chain]) begin
        passed++;
        $display("PASS chain %0d  %s  length %0d %s", chain, clock_name, length, inverted ? "inverted" : "true");
      end else begin
        failed++;
        if (length >= 0)
          $display("FAIL chain %0d  %s  length %0d %s, expected %s", chain, clock_name, length,
                   inverted ? "inverted" : "true", expected);
        else
          $display("FAIL chain %0d  %s  sequence not seen in %0d cycles, %0d X in the last %0d, expected %s",
                   chain, clock_name, CYCLES[domain], unknown_bits(chain, CYCLES[domain] - PATTERN_BITS),
                   PATTERN_BITS, expected);
      end
    end

    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
