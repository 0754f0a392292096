`timescale 1ns / 1ps

module fde_scan_tb;
  `include "chains.vh"

  localparam PERIOD = 40.0;
  localparam LEAD = 64;                     // walking one region
  localparam LENGTH_LIMIT = 4000;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_reg_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `include "dut.vh"

  integer netlist_length [0:CHAINS-1];
  integer report_length [0:CHAINS-1];
  integer expected_length [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  integer loose_flops;
  `include "lengths.vh"

  // Both clocks run in phase at the shift rate.
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_reg = ~clk_reg;

  // PATTERN
  // A single one in zeros, at a different cycle for each chain, then an
  // alternating pattern. Bit t is applied before rising edge t + 1.
  function pattern(input integer chain, input integer t);
    begin
      if (t < LEAD)
        pattern = (t == 8 + 5 * chain);
      else
        pattern = (t + chain) % 2;
    end
  endfunction

  integer cycles;
  integer longest;
  reg [CHAINS-1:0] observed [0:3 * LENGTH_LIMIT + LEAD];

  integer chain;
  integer cycle;
  integer failures;
  integer measured;
  integer known_from;
  integer unknown_after;
  integer first_wrong;
  reg expected_bit;
  string reason;

  initial begin
    load_chains;
    failures = 0;

    // EXPECTED LENGTHS
    longest = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      expected_length[chain] = netlist_length[chain] > 0 ? netlist_length[chain] : report_length[chain];
      if (expected_length[chain] > longest && expected_length[chain] <= LENGTH_LIMIT)
        longest = expected_length[chain];
    end
    cycles = LEAD + 3 * longest;

    // SHIFT
    // scan_en and test_mode are high from time 0 and no capture edge or
    // reset is ever applied, so the flops start unknown and only the shift
    // can fill them.
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern(chain, 0);
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk_core);
      observed[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern(chain, cycle);
    end

    // VERDICT PER CHAIN
    // The measured length is the first cycle from which scan_out stays
    // known. The whole pattern must then appear at exactly that delay.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      known_from = -1;
      for (cycle = cycles; cycle >= 1; cycle = cycle - 1)
        if (known_from == -1 && ^observed[cycle][chain] === 1'bx)
          known_from = cycle + 1;
      if (known_from == -1)
        known_from = 1;
      measured = known_from <= cycles ? known_from : -1;

      unknown_after = 0;
      first_wrong = -1;
      if (measured > 0) begin
        for (cycle = measured; cycle <= cycles; cycle = cycle + 1) begin
          expected_bit = pattern(chain, cycle - measured) ^ inverted[chain];
          if (first_wrong == -1 && observed[cycle][chain] !== expected_bit)
            first_wrong = cycle;
        end
      end else if (expected_length[chain] > 0 && expected_length[chain] <= cycles) begin
        for (cycle = expected_length[chain]; cycle <= cycles; cycle = cycle + 1)
          if (^observed[cycle][chain] === 1'bx)
            unknown_after = unknown_after + 1;
      end

      reason = "";
      if (measured < 0)
        reason = $sformatf("scan_out[%0d] stays unknown (x in %0d of %0d cycles after the fill)",
                           chain, unknown_after, cycles - expected_length[chain] + 1);
      else if (first_wrong >= 0)
        reason = $sformatf("scan_out[%0d] is %b at cycle %0d, expected %b", chain,
                           observed[first_wrong][chain], first_wrong,
                           pattern(chain, first_wrong - measured) ^ inverted[chain]);
      if (netlist_length[chain] < 0)
        reason = {reason, reason == "" ? "" : ", ", "no path from scan_in to scan_out in the netlist"};
      else if (measured > 0 && measured != netlist_length[chain])
        reason = {reason, reason == "" ? "" : ", ", $sformatf("measured %0d, netlist %0d", measured, netlist_length[chain])};
      if (measured > 0 && measured != report_length[chain])
        reason = {reason, reason == "" ? "" : ", ", $sformatf("measured %0d, report %0d", measured, report_length[chain])};

      if (reason == "") begin
        $display("chain %0d length %0d: PASS", chain, measured);
      end else begin
        if (measured > 0)
          $display("chain %0d length %0d: FAIL, %0s", chain, measured, reason);
        else
          $display("chain %0d length unknown: FAIL, %0s", chain, reason);
        failures = failures + 1;
      end
    end

    // WHOLE DESIGN
    if (REPORTED_CHAINS != CHAINS) begin
      $display("netlist has %0d chains, report %0d: FAIL", CHAINS, REPORTED_CHAINS);
      failures = failures + 1;
    end
    if (loose_flops != 0) begin
      $display("%0d scan flops are on no chain: FAIL", loose_flops);
      failures = failures + 1;
    end
    $display("%0d shift cycles at %0.0f ns", cycles, PERIOD);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end
endmodule
