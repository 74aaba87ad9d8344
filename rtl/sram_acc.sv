// Accumulator store, a 64x64 register file with one read and one write port.
module sram_acc (
  input  logic        clk,

  // FUNCTIONAL PORT
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // BIST MUX
  assign macro_ren = bist_en ? bist_ren : ren;
  assign macro_raddr = bist_en ? bist_raddr : raddr;
  assign macro_wen = bist_en ? bist_wen : wen;
  assign macro_waddr = bist_en ? bist_waddr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  // Every write is a whole word, so the mask is tied high and its pins need
  // no hold fixing.
  fakeregfile_64x64 memory (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
