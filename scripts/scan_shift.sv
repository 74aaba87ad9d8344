`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 17;
  localparam int AXI_CHAIN = 16;
  localparam int EXTRA = 64;               // bits shifted beyond the longest chain
  localparam int HALF_PERIOD = 5;          // shift at 100 MHz

  localparam bit TEST_MODE = 1'b1;

  `include "netlist_dut.svh"

  int errors = 0;
  int longest = 0;

  // PATTERN
  // One random bit a chain and shift, longest chain plus EXTRA shifts long.
  bit pattern [CHAINS][];

  task automatic make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + EXTRA];
      foreach (pattern[chain][shift])
        pattern[chain][shift] = 1'($urandom_range(1));
    end
  endtask

  // SHIFT
  // scan_out is sampled and scan_in changed at each falling edge.
  // After shift s, chain c shows the bit it took at shift s - length,
  // inverted once for every inverting stage.
  task automatic shift(input string phase, input bit use_clk, input bit use_axi_clk);
    int checked [CHAINS];
    int wrong [CHAINS];
    bit active [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      active[chain] = chain == AXI_CHAIN ? use_axi_clk : use_clk;
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    make_pattern();
    for (int step = 0; step <= longest + EXTRA; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source = step - CHAIN_LENGTH[chain];
        if (active[chain] && source >= 0 && source < longest + EXTRA) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ CHAIN_INVERTS[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("ERROR: %s: chain %0d shift %0d: scan_out %b, expected %b", phase, chain, step,
                       scan_out[chain], pattern[chain][source] ^ CHAIN_INVERTS[chain]);
          end
        end
        if (step < longest + EXTRA)
          scan_in[chain] = pattern[chain][step];
      end
      if (step == longest + EXTRA)
        break;
      #HALF_PERIOD;
      clk = use_clk;
      axi_clk = use_axi_clk;
      #HALF_PERIOD;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!active[chain])
        continue;
      if (checked[chain] < EXTRA) begin
        $display("ERROR: %s: chain %0d: only %0d bits checked", phase, chain, checked[chain]);
        errors++;
      end
      if (wrong[chain] != 0) begin
        $display("ERROR: %s: chain %0d: %0d of %0d bits wrong", phase, chain, wrong[chain], checked[chain]);
        errors++;
      end
    end
    $display("%s: %0d shifts, %0d chains checked", phase, longest + EXTRA, use_clk ? (use_axi_clk ? 17 : 16) : 1);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end

    // Each clock alone first, so that a stage on the wrong clock shows.
    shift("clk alone", 1'b1, 1'b0);
    shift("axi_clk alone", 1'b0, 1'b1);
    shift("both clocks", 1'b1, 1'b1);

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chain errors", errors);
    end
  end

endmodule
