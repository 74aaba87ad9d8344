`timescale 1ns/1ps

module test_xcheck_tb;

  localparam int CHAINS = 17;
  localparam int EXTRA = 64;               // bits shifted beyond the longest chain
  localparam real SHIFT_PERIOD = 10.0;     // shift at 100 MHz
  localparam real PERIOD = 0.84175;        // capture at speed
  localparam int CAPTURES = 2;

  localparam bit TEST_MODE = 1'b1;

  `include "netlist_dut.svh"

  `include "probes.svh"

  int errors = 0;
  int longest = 0;
  bit [GATES-1:0] unknown_in_shift = '0;
  bit [GATES-1:0] unknown_in_capture [CAPTURES];
  int unknown_flops [CHAINS + 1];
  bit [CHAINS-1:0] pattern [];

  // CLOCK GATE OUTPUTS
  // GCLK is CLK and the latched enable, so one look in each clock phase
  // sees every value it takes.
  task automatic check_gates(input string phase, input int capture);
    if (!$isunknown(gate_clock))
      return;
    for (int gate = 0; gate < GATES; gate++) begin
      if (!$isunknown(gate_clock[gate]))
        continue;
      if (capture < 0 && !unknown_in_shift[gate]) begin
        unknown_in_shift[gate] = 1'b1;
        $display("ERROR: %s: clock gate %s output %b in shift at %0.3f ns", phase, gate_name(gate),
                 gate_clock[gate], $realtime);
      end
      if (capture >= 0 && !unknown_in_capture[capture][gate]) begin
        unknown_in_capture[capture][gate] = 1'b1;
        $display("ERROR: %s: clock gate %s output %b at %0.3f ns (%s)", phase, gate_name(gate),
                 gate_clock[gate], $realtime, gate_cone(gate));
      end
    end
  endtask

  // SHIFT
  // scan_out is sampled and scan_in changed while both clocks are low. Once
  // a chain is full, scan_out must give back the bit taken a chain length
  // of shifts earlier. Before that it unloads the last capture, whose unknown
  // bits must match the flop states read after that capture.
  task automatic shift(input string phase, input bit unload);
    int shifts = longest + EXTRA;
    int wrong [CHAINS];
    int unloaded [CHAINS];
    bit [CHAINS-1:0] word;
    bit expected;
    int source;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      unloaded[chain] = 0;
    end
    pattern = new[shifts];
    for (int step = 0; step < shifts; step++)
      pattern[step] = {$urandom, $urandom};
    for (int step = 0; step <= shifts; step++) begin
      check_gates(phase, -1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = step - chain_length(chain);
        if (source >= 0) begin
          word = pattern[source];
          expected = word[chain] ^ chain_inverts(chain);
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("ERROR: %s: chain %0d shift %0d: scan_out %b, expected %b", phase, chain, step,
                       scan_out[chain], expected);
          end
        end else if (unload && $isunknown(scan_out[chain])) begin
          unloaded[chain]++;
        end
      end
      if (step < shifts)
        scan_in = pattern[step];
      if (step == shifts)
        break;
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(SHIFT_PERIOD / 4.0);
      check_gates(phase, -1);
      #(SHIFT_PERIOD / 4.0);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0) begin
        $display("ERROR: %s: chain %0d: %0d of %0d bits wrong or unknown after the chain was full", phase, chain,
                 wrong[chain], shifts - chain_length(chain) + 1);
        errors++;
      end
      if (unload && unloaded[chain] != unknown_flops[chain]) begin
        $display("ERROR: %s: chain %0d: %0d unknown bits unloaded, but %0d of its flops were unknown", phase,
                 chain, unloaded[chain], unknown_flops[chain]);
        errors++;
      end
    end
    $display("%s: %0d shifts, %0d clock gates unknown in shift so far", phase, shifts, $countones(unknown_in_shift));
    $fflush();
  endtask

  // CAPTURE
  // scan_en falls and rises with both clocks idle. Two clk pulses one
  // period apart, and axi_clk high for one clk period from the pulse that
  // the capture aligns it with, since either clk edge can be an axi_clk edge.
  task automatic capture(input int number, input int axi_pulse);
    string phase = $sformatf("capture %0d", number + 1);
    int total = 0;
    int first;
    int last;
    #(SHIFT_PERIOD / 2.0);
    scan_en = 1'b0;
    #SHIFT_PERIOD;
    for (int pulse = 0; pulse < 2; pulse++) begin
      clk = 1'b1;
      axi_clk = pulse == axi_pulse;
      #(PERIOD / 4.0);
      check_gates($sformatf("%s pulse %0d", phase, pulse + 1), number);
      #(PERIOD / 4.0);
      clk = 1'b0;
      #(PERIOD / 4.0);
      check_gates($sformatf("%s pulse %0d", phase, pulse + 1), number);
      #(PERIOD / 4.0);
    end
    axi_clk = 1'b0;
    #SHIFT_PERIOD;
    check_gates(phase, number);

    for (int chain = 0; chain <= CHAINS; chain++) begin
      first = chain < CHAINS ? chain_first(chain) : chain_first(CHAINS - 1) + chain_length(CHAINS - 1);
      last = chain < CHAINS ? first + chain_length(chain) : FLOPS;
      unknown_flops[chain] = 0;
      for (int flop = first; flop < last; flop++)
        unknown_flops[chain] += $isunknown(flop_state[flop]);
      total += unknown_flops[chain];
    end
    $display("%s: axi_clk with clk pulse %0d, %0d of %0d clock gates unknown, %0d of %0d flops unknown after it",
             phase, axi_pulse + 1, $countones(unknown_in_capture[number]), GATES, total, FLOPS);
    $fflush();
    scan_en = 1'b1;
    #(SHIFT_PERIOD / 2.0);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
    end
    for (int number = 0; number < CAPTURES; number++)
      unknown_in_capture[number] = '0;
    $display("%0d clock gates, %0d flops, longest chain %0d", GATES, FLOPS, longest);

    // Every flop and latch starts unknown, and macro read data stays unknown.
    shift("load", 1'b0);
    capture(0, 0);
    shift("unload 1", 1'b1);
    capture(1, 1);
    shift("unload 2", 1'b1);

    if (unknown_in_shift != 0) begin
      $display("ERROR: %0d clock gates unknown in shift", $countones(unknown_in_shift));
      errors++;
    end
    for (int number = 0; number < CAPTURES; number++) begin
      if (unknown_in_capture[number] != 0) begin
        $display("ERROR: %0d clock gates unknown in capture %0d", $countones(unknown_in_capture[number]), number + 1);
        errors++;
      end
    end
    if (errors == 0)
      $display("TEST XCHECK PASS");
    else
      $display("TEST XCHECK FAIL");
    $finish;
  end

endmodule
