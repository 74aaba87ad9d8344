`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD = 0.84175;
  localparam int RESET_CLK_CYCLES = 8;    // both minimum lengths: 8 clk or 4 axi_clk cycles
  localparam int CHECK_CYCLES = 64;
  localparam int SIGNALS = 12;

  localparam logic [11:0] ID_ADDRESS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'hC0CE0104;
  localparam int READ_LIMIT = 16;         // axi_clk cycles for each phase of the ID read

  // DUT
  // The same idle inputs as the other netlist benches, except that the read
  // address channel is driven here for the ID read.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  wire [31:0] s_axi_rdata;

  // CONTROL OUTPUTS
  wire desc_ready;
  wire nbr_ready;
  wire fill_ready;
  wire out_valid;
  wire out_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [1:0] s_axi_rresp;

  concealer dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_last(1'b0),
    .desc_data(64'h0),
    .nbr_valid(1'b0),
    .nbr_ready(nbr_ready),
    .nbr_last(1'b0),
    .nbr_data(80'h0),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data(128'h0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_last(out_last),
    .out_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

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

  // Advances to the falling clk edge just before the next rising axi_clk
  // edge. Inputs set there meet that edge, and outputs read there are settled.
  task automatic next_axi_cycle;
    do
      @(negedge clk);
    while (axi_clk);
  endtask

  task automatic read_id;
    int waited = 0;
    checks++;

    // ADDRESS PHASE
    next_axi_cycle;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ID_ADDRESS;
    #0.001;  // lets a path from arvalid to arready settle before arready is read
    while (s_axi_arready !== 1'b1 && waited < READ_LIMIT) begin
      next_axi_cycle;
      waited++;
    end
    if (s_axi_arready !== 1'b1) begin
      errors++;
      $display("ERROR: ID read address not accepted in %0d axi_clk cycles (arready %b)", READ_LIMIT, s_axi_arready);
      s_axi_arvalid = 1'b0;
      return;
    end
    next_axi_cycle;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;

    // DATA PHASE
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < READ_LIMIT) begin
      next_axi_cycle;
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      errors++;
      $display("ERROR: no ID read response in %0d axi_clk cycles (rvalid %b)", READ_LIMIT, s_axi_rvalid);
      return;
    end
    $display("ID read at 0x%03h: rdata %h, rresp %b", ID_ADDRESS, s_axi_rdata, s_axi_rresp);
    if (s_axi_rdata !== ID_VALUE || s_axi_rresp !== 2'b00) begin
      errors++;
      $display("ERROR: ID reads %h with rresp %b, expected %h with OKAY", s_axi_rdata, s_axi_rresp, ID_VALUE);
    end
    next_axi_cycle;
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

    read_id();
    $display("%0d checks with the ID read, %0d failed", checks, errors);
    if (errors == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL");
    $finish;
  end

endmodule
