// Radix 4 restoring division of 2**24 by a 17-bit divisor.
module reciprocal (
  input  logic         clk,
  input  logic         clear,
  input  logic         advance,
  input  logic         first,            // digit that carries the dividend's single 1
  input  logic [16:0]  divisor,
  input  logic [18:0]  divisor_triple,
  output logic [25:0]  quotient
);

  logic [16:0] remainder;
  logic [18:0] partial;
  logic [19:0] minus_one;
  logic [19:0] minus_two;
  logic [19:0] minus_three;
  logic [5:0]  unused_high;

  // Three trial subtractions in parallel
  assign partial = {remainder, first ? 2'b01 : 2'b00};
  assign minus_one = {1'b0, partial} - {3'b000, divisor};
  assign minus_two = {1'b0, partial} - {2'b00, divisor, 1'b0};
  assign minus_three = {1'b0, partial} - {1'b0, divisor_triple};

  // A kept difference is below the divisor, so its bits 18 and 17 are zero.
  assign unused_high = {minus_one[18:17], minus_two[18:17], minus_three[18:17]};

  always_ff @(posedge clk) begin
    if (clear) begin
      remainder <= 17'd0;
      quotient <= 26'd0;
    end else if (advance) begin
      if (!minus_three[19]) begin
        remainder <= minus_three[16:0];
        quotient <= {quotient[23:0], 2'd3};
      end else if (!minus_two[19]) begin
        remainder <= minus_two[16:0];
        quotient <= {quotient[23:0], 2'd2};
      end else if (!minus_one[19]) begin
        remainder <= minus_one[16:0];
        quotient <= {quotient[23:0], 2'd1};
      end else begin
        remainder <= partial[16:0];
        quotient <= {quotient[23:0], 2'd0};
      end
    end
  end

endmodule
