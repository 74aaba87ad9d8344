// AXI4-Lite register file of the concealer on axi_clk.
module axi_regs #(
  parameter int LANES = 8
) (
  input  logic        axi_clk,
  input  logic        axi_rst,

  // WRITE ADDRESS AND DATA
  // Strobes and the byte offset are ignored, because every write is a whole
  // word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */

  // WRITE RESPONSE
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // READ
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // CORE SIDE
  output logic [15:0] bias,
  output logic        bist_toggle,
  output logic [5:0]  status_clear,
  input  logic [28:0] status,
  input  logic [31:0] block_count,
  input  logic [31:0] busy_cycles
);

  // REGISTER MAP
  // Decoded on the word address, so byte offsets 1 to 3 alias their word.
  localparam logic [9:0] CONTROL_WORD = 10'h000;
  localparam logic [9:0] BIAS_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] BLOCK_COUNT_WORD = 10'h003;
  localparam logic [9:0] BUSY_CYCLES_WORD = 10'h004;
  localparam logic [9:0] LANES_WORD = 10'h005;
  localparam logic [9:0] ID_WORD = 10'h006;

  localparam logic [15:0] BIAS_RESET = 16'h0010;
  localparam logic [15:0] BLOCK_CODE = 16'hC0CE;
  localparam logic [15:0] RELEASE = 16'h0104;  // major, minor

  // RELEASE FIELD
  logic [15:0] release_id;

  for (genvar i = 0; i < 16; i++) begin : release_field
    release_bit #(.VALUE(RELEASE[i])) tie (.value(release_id[i]));
  end

  // WRITE CHANNEL
  // Ready is raised one cycle after both valids are seen. The address and the
  // data are then taken on the same edge, and no path runs from an input port
  // to an output port, which the 840 ps budgets on both sides would not allow.
  logic       write_ready;
  logic       write_response;
  logic       write_taken;
  logic [9:0] write_word;

  assign s_axi_awready = write_ready && !axi_rst;
  assign s_axi_wready = write_ready && !axi_rst;
  assign s_axi_bvalid = write_response && !axi_rst;
  assign s_axi_bresp = 2'b00;
  assign write_taken = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign write_word = s_axi_awaddr[11:2];

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end
    else begin
      write_ready <= !write_ready && !write_response && s_axi_awvalid && s_axi_wvalid;
      if (write_taken)
        write_response <= 1'b1;
      else if (s_axi_bready)
        write_response <= 1'b0;
    end
  end

  // REGISTERS
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      bias <= BIAS_RESET;
      bist_toggle <= 1'b0;
      status_clear <= 6'd0;
    end
    else begin
      status_clear <= 6'd0;
      if (write_taken && write_word == CONTROL_WORD && s_axi_wdata[0])
        bist_toggle <= !bist_toggle;
      if (write_taken && write_word == BIAS_WORD)
        bias <= s_axi_wdata[15:0] == 16'd0 ? 16'd1 : s_axi_wdata[15:0];
      if (write_taken && write_word == STATUS_WORD)
        status_clear <= s_axi_wdata[5:0];
    end
  end

  // READ CHANNEL
  // The read data is taken on the address edge, before any write of that
  // edge lands, so a read beside a write returns the old value.
  logic        read_response;
  logic        read_taken;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] read_data;

  assign s_axi_arready = !read_response && !axi_rst;
  assign s_axi_rvalid = read_response && !axi_rst;
  assign s_axi_rdata = axi_rst ? 32'd0 : read_data;
  assign s_axi_rresp = 2'b00;
  assign read_taken = s_axi_arready && s_axi_arvalid;
  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    case (read_word)
      BIAS_WORD:        read_value = {16'd0, bias};
      STATUS_WORD:      read_value = {3'd0, status};
      BLOCK_COUNT_WORD: read_value = block_count;
      BUSY_CYCLES_WORD: read_value = busy_cycles;
      LANES_WORD:       read_value = 32'(LANES);
      ID_WORD:          read_value = {BLOCK_CODE, release_id};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_response <= 1'b0;
      read_data <= 32'd0;
    end
    else if (read_taken) begin
      read_response <= 1'b1;
      read_data <= read_value;
    end
    else if (s_axi_rready) begin
      read_response <= 1'b0;
    end
  end

endmodule
