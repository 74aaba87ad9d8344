// Shift-and-add term selects for one interpolation filter phase.
module filter_coefficients (
  input  logic        chroma,
  input  logic [2:0]  phase,
  output logic [83:0] select   // 16 terms of {negate, one-hot shift[3:0]}, then the negate count
);

  // COEFFICIENTS
  function automatic int coefficient(input logic is_chroma, input logic [2:0] frac, input int tap);
    int luma [4][8];
    int chroma_taps [8][4];
    luma = '{'{0, 0, 0, 64, 0, 0, 0, 0},
             '{-1, 4, -10, 58, 17, -5, 1, 0},
             '{-1, 4, -11, 40, 40, -11, 4, -1},
             '{0, 1, -5, 17, 58, -10, 4, -1}};
    chroma_taps = '{'{0, 64, 0, 0},
                    '{-2, 58, 10, -2},
                    '{-4, 54, 16, -2},
                    '{-6, 46, 28, -4},
                    '{-4, 36, 36, -4},
                    '{-4, 28, 46, -6},
                    '{-2, 16, 54, -4},
                    '{-2, 10, 58, -2}};
    if (!is_chroma) begin
      return luma[frac[1:0]][tap];
    end
    if (tap >= 2 && tap <= 5) begin
      return chroma_taps[frac][tap - 2];
    end
    return 0;
  endfunction

  // TERM DECOMPOSITION
  // Each term is {negate, one-hot over the shift list of its slot in filter_lane}.
  logic [4:0] term [16];

  always_comb begin
    int value;
    int count;

    for (int s = 0; s < 16; s++) begin
      term[s] = 5'b0;
    end

    // outer taps 0 and 7
    for (int side = 0; side < 2; side++) begin
      value = coefficient(chroma, phase, side * 7);
      if (value == -1) begin
        term[side * 15] = 5'b1_0001;
      end
    end

    // taps 1 and 6, shifts {2, 0}
    for (int side = 0; side < 2; side++) begin
      value = coefficient(chroma, phase, side == 0 ? 1 : 6);
      case (value)
        4:       term[side == 0 ? 1 : 14] = 5'b0_0001;
        1:       term[side == 0 ? 1 : 14] = 5'b0_0010;
        default: term[side == 0 ? 1 : 14] = 5'b0_0000;
      endcase
    end

    // taps 2 and 5, shifts {3, 2, 1}, {1, 0}, {0}, all subtracted
    for (int side = 0; side < 2; side++) begin
      int first;
      first = side == 0 ? 2 : 11;
      value = coefficient(chroma, phase, side == 0 ? 2 : 5);
      case (value)
        -11: begin
          term[first] = 5'b1_0001;
          term[first + 1] = 5'b1_0001;
          term[first + 2] = 5'b1_0001;
        end
        -10: begin
          term[first] = 5'b1_0001;
          term[first + 1] = 5'b1_0001;
        end
        -6: begin
          term[first] = 5'b1_0010;
          term[first + 1] = 5'b1_0001;
        end
        -5: begin
          term[first] = 5'b1_0010;
          term[first + 1] = 5'b1_0010;
        end
        -4:      term[first] = 5'b1_0010;
        -2:      term[first] = 5'b1_0100;
        default: ;
      endcase
    end

    // taps 3 and 4, shifts {6, 5, 4, 3}, {4, 3, 2, 0}, {1}
    for (int side = 0; side < 2; side++) begin
      int first;
      first = side == 0 ? 5 : 8;
      value = coefficient(chroma, phase, side == 0 ? 3 : 4);
      case (value)
        64:      term[first] = 5'b0_0001;
        58: begin
          term[first] = 5'b0_0001;
          term[first + 1] = 5'b1_0010;
          term[first + 2] = 5'b0_0001;
        end
        54: begin
          term[first] = 5'b0_0001;
          term[first + 1] = 5'b1_0010;
          term[first + 2] = 5'b1_0001;
        end
        46: begin
          term[first] = 5'b0_0010;
          term[first + 1] = 5'b0_0001;
          term[first + 2] = 5'b1_0001;
        end
        40: begin
          term[first] = 5'b0_0010;
          term[first + 1] = 5'b0_0010;
        end
        36: begin
          term[first] = 5'b0_0010;
          term[first + 1] = 5'b0_0100;
        end
        28: begin
          term[first] = 5'b0_0010;
          term[first + 1] = 5'b1_0100;
        end
        17: begin
          term[first] = 5'b0_0100;
          term[first + 1] = 5'b0_1000;
        end
        16:      term[first] = 5'b0_0100;
        10: begin
          term[first] = 5'b0_1000;
          term[first + 2] = 5'b0_0001;
        end
        default: ;
      endcase
    end

    // Each subtracted term enters the adder tree inverted, so the tree adds one per term.
    count = 0;
    for (int s = 0; s < 16; s++) begin
      count += int'(term[s][4]);
    end

    for (int s = 0; s < 16; s++) begin
      select[5 * s +: 5] = term[s];
    end
    select[83:80] = 4'(count);
  end

endmodule
