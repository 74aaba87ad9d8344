// Eight-tap filter lane built from selected shifts and a carry-save tree.
module filter_lane #(
  parameter int XW = 11,     // signed tap sample width
  parameter int SW = 18      // signed sum width
) (
  input  logic            clk,
  input  logic [8*XW-1:0] taps,         // tap t at [XW*t +: XW]
  input  logic [80+SW-1:0] select,      // from filter_coefficients, registered
  input  logic            load_terms,
  input  logic            load_sum,
  output logic [SW-1:0]   sum
);

  // TERM SLOTS
  // Slot order: tap 0, tap 1, taps 2 to 5 with three slots each, tap 6, tap 7. Option o of a slot
  // is the tap sample shifted left by slot_shift, -1 for an unused option.
  function automatic int slot_tap(input int s);
    case (s)
      0:       return 0;
      1:       return 1;
      14:      return 6;
      15:      return 7;
      default: return (s - 2) / 3 + 2;
    endcase
  endfunction

  function automatic int slot_shift(input int s, input int o);
    case (s)
      1, 14:   return o == 0 ? 2 : o == 1 ? 0 : -1;
      2, 11:   return o < 3 ? 3 - o : -1;
      3, 12:   return o < 2 ? 1 - o : -1;
      5, 8:    return 6 - o;
      6, 9:    return o == 3 ? 0 : 4 - o;
      7, 10:   return o == 0 ? 1 : -1;
      default: return o == 0 ? 0 : -1;
    endcase
  endfunction

  logic [SW-1:0] operand [17];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [XW-1:0] field;
      logic [SW-1:0] term;
      field = taps[XW * slot_tap(s) +: XW] ^ {XW{select[5 * s + 4]}};
      field[XW-1] = !field[XW-1];
      term = '0;
      for (int o = 0; o < 4; o++) begin
        if (slot_shift(s, o) >= 0 && select[5 * s + o]) begin
          term = term | (SW'(field) << slot_shift(s, o));
        end
      end
      operand[s] = term;
    end
    operand[16] = select[80 +: SW];
  end

  // CARRY-SAVE REDUCTION, 17 TO 3
  function automatic logic [2*SW-1:0] compress(input logic [SW-1:0] a, input logic [SW-1:0] b,
                                               input logic [SW-1:0] c);
    logic [SW-2:0] carry;
    carry = (a[SW-2:0] & b[SW-2:0]) | (a[SW-2:0] & c[SW-2:0]) | (b[SW-2:0] & c[SW-2:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  logic [SW-1:0] level1 [12];
  logic [SW-1:0] level2 [8];
  logic [SW-1:0] level3 [6];
  logic [SW-1:0] level4 [4];
  logic [SW-1:0] level5 [3];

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

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  // PIPELINE
  // The last carry-save level sits ahead of the sum stage, which then holds
  // one level and the carry-propagate add only.
  logic [SW-1:0] partial [3];

  always_ff @(posedge clk) begin
    if (load_terms) begin
      for (int k = 0; k < 3; k++) begin
        partial[k] <= level5[k];
      end
    end
  end

  logic [SW-1:0] stage_b [2];

  always_comb begin
    {stage_b[1], stage_b[0]} = compress(partial[0], partial[1], partial[2]);
  end

  always_ff @(posedge clk) begin
    if (load_sum) begin
      sum <= stage_b[0] + stage_b[1];
    end
  end

endmodule
