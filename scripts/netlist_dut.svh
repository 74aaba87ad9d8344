  // DUT
  // The including testbench sets TEST_MODE. Functional inputs are held idle
  // at known values, as a tester drives them. In test mode the resets are
  // held off and every ready input is low. Outside it the resets start
  // asserted and every ready input is high, so that an unknown valid would
  // also be taken.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = TEST_MODE;
  logic axi_rst_n = TEST_MODE;
  logic scan_en = TEST_MODE;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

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
    .out_ready(!TEST_MODE),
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
    .s_axi_bready(!TEST_MODE),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'h0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(!TEST_MODE),
    .s_axi_rdata(),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(TEST_MODE),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
