// Integrated clock gates of the kit for two-state simulation of the netlist.
// Their Liberty view is a state table, which Yosys does not turn into logic,
// and their Verilog view is built on primitives that Verilator cannot read.

`define CLOCK_GATE(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic open_q; \
    always_latch if (!CLK) open_q = ENA | SE; \
    assign GCLK = CLK & open_q; \
  endmodule

`define CLOCK_GATES(vt) \
  `CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx4DC_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``vt) \
  `CLOCK_GATE(ICGx8DC_ASAP7_75t_``vt)

`CLOCK_GATES(L)
`CLOCK_GATES(R)
`CLOCK_GATES(SL)
