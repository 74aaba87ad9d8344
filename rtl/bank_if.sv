// Window banks of one interpolation engine with their port arbitration.
module bank_if (
  input  logic         clk,
  input  logic         rst,

  // ENGINE READS
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [31:0]  rd_addr,
  output logic [255:0] rd_data,

  // FILL WRITES
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,

  // MEMORY BIST
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  output logic [255:0] bist_rdata
);

  // ARBITRATION
  logic write_go;
  logic read_go;

  assign wr_ready = !bist_en;
  assign rd_ready = !bist_en && !wr_valid;
  assign write_go = wr_valid && wr_ready;
  assign read_go = rd_valid && rd_ready;

  // ADDRESS REGISTER
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_wdata [4];
  logic        read_sampled;               // the macros sampled a read at the last edge

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
      read_sampled <= 1'b0;
    end else begin
      bank_ce <= write_go || read_go;
      bank_we <= write_go;
      read_sampled <= bank_ce && !bank_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_go) begin
        bank_addr[bank] <= wr_addr;
        bank_wdata[bank] <= wr_data[64*bank +: 64];
      end else if (read_go) begin
        bank_addr[bank] <= rd_addr[8*bank +: 8];
      end
    end
  end

  // BANKS
  logic [255:0] macro_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    sram_bank window_bank (
      .clk        (clk),
      .ce         (bank_ce),
      .we         (bank_we),
      .addr       (bank_addr[bank]),
      .wdata      (bank_wdata[bank]),
      .rdata      (macro_rdata[64*bank +: 64]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  assign bist_rdata = macro_rdata;

  // OUTPUT REGISTER
  // Nothing but this register follows the macro outputs, because their
  // clock-to-output takes 240 ps of the cycle. The enable maps to a clock gate.
  always_ff @(posedge clk) begin
    if (read_sampled) begin
      rd_data <= macro_rdata;
    end
  end

endmodule
