`timescale 1ns / 1ps

module scan_flush_check #(
  parameter int  CHAINS = 4,
  parameter real PERIOD = 40.0,          // shift at 25 MHz
  parameter int  TAIL = 128,             // compared bits behind the longest chain
  parameter int  MOST = 8192             // longest chain that can be compared
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  int   length   [CHAINS];
  bit   inverted [CHAINS];
  logic captured [CHAINS][MOST];
  int   cycles;
  int   failed;

  // Each chain shifts 0011 repeated, with one bit inverted at a place of its own, so that a wrong
  // length, an inversion or two chains swapped at their outputs all show as mismatches.
  function automatic logic pattern(int chain, int cycle);
    return ((cycle % 4) >= 2) ^ (cycle == 3 + 5 * chain);
  endfunction

  function automatic int first_mismatch(int chain, int delay);
    for (int cycle = delay; cycle < cycles; cycle++)
      if (captured[chain][cycle] !== (pattern(chain, cycle - delay) ^ inverted[chain]))
        return cycle;
    return -1;
  endfunction

  // CHAIN LENGTHS
  initial begin
    int longest;
    int inversion;
    shift_clk = 1'b0;
    scan_in = '0;
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL chain %0d has no traced length", chain);
        $finish;
      end
      inversion = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inversion));
      inverted[chain] = (inversion != 0);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + TAIL;
    if (cycles > MOST) begin
      $display("SCAN FAIL the longest chain has %0d flops, more than %0d can be compared", longest, MOST - TAIL);
      $finish;
    end

    // SHIFT
    // Each cycle reads the outputs and then applies the next bits, a quarter period after the falling
    // edge. A bit applied in cycle k thus reaches scan_out of a chain of n flops in cycle k + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 4);
      shift_clk = 1'b1;
      #(PERIOD / 2);
      shift_clk = 1'b0;
    end

    // COMPARISON
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatch;
      int delay;
      mismatch = first_mismatch(chain, length[chain]);
      if (mismatch < 0) begin
        $display("chain %0d: %0d flops, %0d bits seen on scan_out[%0d] after exactly %0d cycles%s", chain,
                 length[chain], cycles - length[chain], chain, length[chain], inverted[chain] ? ", inverted" : "");
        continue;
      end
      failed++;
      delay = -1;
      for (int trial = 0; trial < cycles - TAIL / 2 && delay < 0; trial++)
        if (first_mismatch(chain, trial) < 0)
          delay = trial;
      if (delay >= 0)
        $display("SCAN FAIL chain %0d: the pattern arrives after %0d cycles, the trace counts %0d flops", chain,
                 delay, length[chain]);
      else
        $display("SCAN FAIL chain %0d: %0d flops, but scan_out[%0d] reads %b in cycle %0d where %b is due, and no delay fits",
                 chain, length[chain], chain, captured[chain][mismatch],
                 mismatch, pattern(chain, mismatch - length[chain]) ^ inverted[chain]);
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
