// Radix 2 restoring division of 64 times a reciprocal by the total.
module weight_divider (
  input  logic         clk,
  input  logic         load,
  input  logic         advance,
  input  logic [25:0]  dividend,         // must be below total
  input  logic [26:0]  total,
  output logic [5:0]   weight
);

  logic [26:0] remainder;
  logic [27:0] doubled;
  logic [28:0] reduced;
  logic        unused_high;

  assign doubled = {remainder, 1'b0};
  assign reduced = {1'b0, doubled} - {2'b00, total};

  // A kept difference is below total, so bit 27 is zero.
  assign unused_high = reduced[27];

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= {1'b0, dividend};
      weight <= 6'd0;
    end else if (advance) begin
      if (!reduced[28]) begin
        remainder <= reduced[26:0];
        weight <= {weight[4:0], 1'b1};
      end else begin
        remainder <= doubled[26:0];
        weight <= {weight[4:0], 1'b0};
      end
    end
  end

endmodule
