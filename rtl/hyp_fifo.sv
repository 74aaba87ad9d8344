// Skid FIFO with a registered output stage for hypothesis beats.
module hyp_fifo #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 11
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [PW:0]      count;

  logic output_free;
  logic bypass;
  logic push;
  logic pop;

  assign output_free = !out_valid || out_ready;
  assign bypass = in_valid && count == 0 && output_free;
  assign push = in_valid && !bypass;
  assign pop = count != 0 && output_free;

  // STORAGE
  // Every beat is written, also one that bypasses the store, so that the write enables do not
  // wait for out_ready. A bypassed beat is overwritten by the next one.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      store[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == PW'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == PW'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (PW + 1)'(push) - (PW + 1)'(pop);
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= in_valid || count != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      out_data <= count != 0 ? store[read_pointer] : in_data;
    end
  end

endmodule
