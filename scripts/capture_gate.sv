`timescale 1ns/1ps

module capture_gate_tb;

  `include "chains.svh"
  `include "gates.svh"

  localparam int CHAINS = 17;
  localparam int ROUNDS = 64;
  localparam int HALF_PERIOD = 5;
  localparam int MIN_HOLD_GATES = 8;       // gates seen holding with the enable low
  localparam int MIN_CAPTURE_GATES = 4;    // gates seen loading D with the enable high
  localparam int REPORTED_ERRORS = 12;

  localparam bit TEST_MODE = 1'b1;

  `include "netlist_dut.svh"

  int errors = 0;
  int longest = 0;

  bit enable [GATES];
  bit test_enable [GATES];
  bit data [FLOPS];
  bit before_n [FLOPS];
  bit later_data [FLOPS];
  bit after_n [FLOPS];

  int low_rounds [GATES];
  int high_rounds [GATES];
  int holds [GATES];                       // flops with the enable low and D unlike Q
  int loads [GATES];                       // flops with the enable high and D unlike Q
  int test_enable_high = 0;

  // SHIFT
  // Every chain takes random bits, so each round starts from a new state.
  task automatic shift_in();
    scan_en = 1'b1;
    for (int step = 0; step < longest; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom_range(1));
      #HALF_PERIOD;
      clk = 1'b1;
      axi_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  endtask

  // CAPTURE
  // One pulse on both clocks with scan_en low. Each gate latches its enable
  // while the clock is low, so the enable, D and QN are sampled just before
  // the rising edge and QN again after it.
  task automatic capture(input int round);
    scan_en = 1'b0;
    #HALF_PERIOD;
    sample_gates(enable, test_enable);
    sample_flops(data, before_n);
    clk = 1'b1;
    axi_clk = 1'b1;
    #1;
    sample_flops(later_data, after_n);
    #(HALF_PERIOD - 1);
    clk = 1'b0;
    axi_clk = 1'b0;

    for (int gate = 0; gate < GATES; gate++) begin
      if (enable[gate])
        high_rounds[gate]++;
      else
        low_rounds[gate]++;
      if (test_enable[gate])
        test_enable_high++;
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      int gate = FLOP_GATE[flop];
      bit expected_n = enable[gate] ? !data[flop] : before_n[flop];
      bit differs = data[flop] == before_n[flop];  // D against QN, not Q
      if (differs) begin
        if (enable[gate])
          loads[gate]++;
        else
          holds[gate]++;
      end
      if (after_n[flop] != expected_n) begin
        errors++;
        if (errors <= REPORTED_ERRORS)
          $display("ERROR: round %0d: %s (gate %s, ENA %b, SE %b): D %b, QN %b before, %b after, expected %b",
                   round, FLOP_NAME[flop], GATE_NAME[gate], enable[gate], test_enable[gate],
                   data[flop], before_n[flop], after_n[flop], expected_n);
      end
    end
  endtask

  initial begin
    int hold_gates = 0;
    int hold_clones = 0;
    int load_gates = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end

    for (int round = 0; round < ROUNDS; round++) begin
      shift_in();
      capture(round);
    end

    // SUMMARY
    // A gate whose enable never fell, or whose flops never had D unlike Q
    // while it was low, says nothing about the hold and is not counted.
    for (int gate = 0; gate < GATES; gate++) begin
      string verdict;
      if (holds[gate] > 0) begin
        hold_gates++;
        if (GATE_CLONE[gate])
          hold_clones++;
      end
      if (loads[gate] > 0)
        load_gates++;
      verdict = holds[gate] > 0 ? "checked" : (low_rounds[gate] == 0 ? "not checked, enable never low" : "not checked, D always equal to Q");
      $display("gate %-28s %-5s enable low in %2d, high in %2d rounds, %4d holds, %4d loads: %s",
               GATE_NAME[gate], GATE_CLONE[gate] ? "clone" : "", low_rounds[gate], high_rounds[gate],
               holds[gate], loads[gate], verdict);
    end
    $display("capture: %0d rounds, %0d of %0d gates checked holding (%0d clones), %0d loading, %0d flops",
             ROUNDS, hold_gates, GATES, hold_clones, load_gates, FLOPS);
    $display("capture: SE high at %0d of %0d gate samples in capture", test_enable_high, ROUNDS * GATES);

    if (errors > 0) begin
      $display("ERROR: %0d flop captures differ from their gate's enable", errors);
    end
    if (hold_gates < MIN_HOLD_GATES) begin
      $display("ERROR: only %0d gates checked holding, at least %0d needed", hold_gates, MIN_HOLD_GATES);
      errors++;
    end
    if (HAS_CLONES && hold_clones == 0) begin
      $display("ERROR: the netlist has clock gate clones and none was checked holding");
      errors++;
    end
    if (load_gates < MIN_CAPTURE_GATES) begin
      $display("ERROR: only %0d gates checked loading, at least %0d needed", load_gates, MIN_CAPTURE_GATES);
      errors++;
    end

    if (errors == 0) begin
      $display("CAPTURE GATE PASS");
      $finish;
    end else begin
      $display("CAPTURE GATE FAIL");
      $fatal(1, "%0d capture errors", errors);
    end
  end

endmodule
