`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD = 0.84175;
  localparam int RESET_CLK_CYCLES = 8;    // both minimum lengths: 8 clk or 4 axi_clk cycles
  localparam int CHECK_CYCLES = 64;
  localparam int SIGNALS = 12;

  localparam bit TEST_MODE = 1'b0;

  `include "netlist_dut.svh"

  // Both clocks in one process, so that their common rising edges fall in the same time step.
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  int errors = 0;
  int checks = 0;
  int unknown [SIGNALS];
  string names [SIGNALS] = '{"desc_ready", "nbr_ready", "fill_ready", "out_valid", "out_last", "s_axi_awready",
                        "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};

  task automatic expect_known(input int index, input logic [1:0] value, input int width, input int cycle);
    logic parity = width == 2 ? ^value : ^value[0];
    checks++;
    if (parity === 1'bx) begin
      errors++;
      unknown[index]++;
      if (errors <= 5 && width == 2)
        $display("ERROR: %s is %b in clk cycle %0d after both resets", names[index], value, cycle);
      else if (errors <= 5)
        $display("ERROR: %s is %b in clk cycle %0d after both resets", names[index], value[0], cycle);
    end
  endtask

  initial begin
    foreach (unknown[index])
      unknown[index] = 0;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("resets released at %0.3f ns after %0d clk cycles", $realtime, RESET_CLK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      expect_known(0, {1'b0, desc_ready}, 1, cycle);
      expect_known(1, {1'b0, nbr_ready}, 1, cycle);
      expect_known(2, {1'b0, fill_ready}, 1, cycle);
      expect_known(3, {1'b0, out_valid}, 1, cycle);
      expect_known(4, {1'b0, out_last}, 1, cycle);
      expect_known(5, {1'b0, s_axi_awready}, 1, cycle);
      expect_known(6, {1'b0, s_axi_wready}, 1, cycle);
      expect_known(7, {1'b0, s_axi_bvalid}, 1, cycle);
      expect_known(8, s_axi_bresp, 2, cycle);
      expect_known(9, {1'b0, s_axi_arready}, 1, cycle);
      expect_known(10, {1'b0, s_axi_rvalid}, 1, cycle);
      expect_known(11, s_axi_rresp, 2, cycle);
      @(negedge clk);
    end
    for (int index = 0; index < SIGNALS; index++)
      $display("%-14s unknown in %0d of %0d clk cycles", names[index], unknown[index], CHECK_CYCLES);
    $display("%0d values checked over %0d clk cycles, %0d unknown", checks, CHECK_CYCLES, errors);
    if (errors == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL");
    $finish;
  end

endmodule
