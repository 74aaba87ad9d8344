// Eight-tap filter lane built from selected shifts and a carry-save tree.
module filter_lane #(
  parameter int XW = 11,     // signed tap sample width
  parameter int SW = 18,     // signed sum width
  parameter int ROUND = 2
) (
  input  logic            clk,
  input  logic [8*XW-1:0] taps,         // tap t at [XW*t +: XW]
  input  logic [83:0]     select,       // from filter_coefficients, registered
  input  logic            load_terms,
  input  logic            load_sum,
  output logic [SW-1:0]   sum
);

  // TERM SLOTS
  // Slot order: tap 0, tap 1, taps 2 to 5 with three slots each, tap 6, tap 7.
  localparam int SLOT_TAP [16] = '{0, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4, 5, 5, 5, 6, 7};
  localparam int SLOT_SHIFT [16][4] = '{
    '{0, -1, -1, -1},
    '{2, 0, -1, -1},
    '{3, 2, 1, -1},
    '{1, 0, -1, -1},
    '{0, -1, -1, -1},
    '{6, 5, 4, 3},
    '{4, 3, 2, 0},
    '{1, -1, -1, -1},
    '{6, 5, 4, 3},
    '{4, 3, 2, 0},
    '{1, -1, -1, -1},
    '{3, 2, 1, -1},
    '{1, 0, -1, -1},
    '{0, -1, -1, -1},
    '{2, 0, -1, -1},
    '{0, -1, -1, -1}};

  logic [SW-1:0] operand [17];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [SW-1:0] sample;
      logic [SW-1:0] term;
      sample = SW'($signed(taps[XW * SLOT_TAP[s] +: XW]));
      term = '0;
      for (int o = 0; o < 4; o++) begin
        if (SLOT_SHIFT[s][o] >= 0 && select[5 * s + o]) begin
          term = term | (sample << SLOT_SHIFT[s][o]);
        end
      end
      operand[s] = term ^ {SW{select[5 * s + 4]}};
    end
    operand[16] = SW'(select[83:80]);
  end

  // CARRY-SAVE REDUCTION, 17 TO 4
  function automatic logic [2*SW-1:0] compress(input logic [SW-1:0] a, input logic [SW-1:0] b,
                                               input logic [SW-1:0] c);
    logic [SW-1:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[SW-2:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [SW-1:0] level1 [12];
  logic [SW-1:0] level2 [8];
  logic [SW-1:0] level3 [6];
  logic [SW-1:0] level4 [4];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      {level1[2 * g + 1], level1[2 * g]} = compress(operand[3 * g], operand[3 * g + 1], operand[3 * g + 2]);
    end
    level1[10] = operand[15];
    level1[11] = operand[16];

    for (int g = 0; g < 4; g++) begin
      {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      {level4[2 * g + 1], level4[2 * g]} = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end
  end

  // PIPELINE
  logic [SW-1:0] partial [4];

  always_ff @(posedge clk) begin
    if (load_terms) begin
      partial <= level4;
    end
  end

  always_ff @(posedge clk) begin
    if (load_sum) begin
      sum <= partial[0] + partial[1] + partial[2] + partial[3] + SW'(ROUND);
    end
  end

endmodule
