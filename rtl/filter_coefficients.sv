// Shift-and-add term selects for one interpolation filter phase.
module filter_coefficients #(
  parameter int XW = 11,     // signed tap sample width of the lane
  parameter int SW = 18,     // sum width of the lane
  parameter int ROUND = 2    // rounding constant of the filter pass
) (
  input  logic             chroma,
  input  logic [2:0]       phase,
  output logic [80+SW-1:0] select   // 16 terms of {negate, one-hot shift[3:0]}, then the sum offset with rounding
);

  // COEFFICIENTS
  function automatic int coefficient(input logic is_chroma, input logic [2:0] frac, input int tap);
    if (!is_chroma) begin
      case (frac[1:0])
        2'd0:    return tap == 3 ? 64 : 0;
        2'd1:    return tap == 0 ? -1 : tap == 1 ? 4 : tap == 2 ? -10 : tap == 3 ? 58
                      : tap == 4 ? 17 : tap == 5 ? -5 : tap == 6 ? 1 : 0;
        2'd2:    return tap == 0 ? -1 : tap == 1 ? 4 : tap == 2 ? -11 : tap == 3 ? 40
                      : tap == 4 ? 40 : tap == 5 ? -11 : tap == 6 ? 4 : -1;
        default: return tap == 0 ? 0 : tap == 1 ? 1 : tap == 2 ? -5 : tap == 3 ? 17
                      : tap == 4 ? 58 : tap == 5 ? -10 : tap == 6 ? 4 : -1;
      endcase
    end
    case (frac)
      3'd0:    return tap == 3 ? 64 : 0;
      3'd1:    return tap == 2 ? -2 : tap == 3 ? 58 : tap == 4 ? 10 : tap == 5 ? -2 : 0;
      3'd2:    return tap == 2 ? -4 : tap == 3 ? 54 : tap == 4 ? 16 : tap == 5 ? -2 : 0;
      3'd3:    return tap == 2 ? -6 : tap == 3 ? 46 : tap == 4 ? 28 : tap == 5 ? -4 : 0;
      3'd4:    return tap == 2 ? -4 : tap == 3 ? 36 : tap == 4 ? 36 : tap == 5 ? -4 : 0;
      3'd5:    return tap == 2 ? -4 : tap == 3 ? 28 : tap == 4 ? 46 : tap == 5 ? -6 : 0;
      3'd6:    return tap == 2 ? -2 : tap == 3 ? 16 : tap == 4 ? 54 : tap == 5 ? -4 : 0;
      default: return tap == 2 ? -2 : tap == 3 ? 10 : tap == 4 ? 58 : tap == 5 ? -2 : 0;
    endcase
  endfunction

  // Shift of option o of term slot s, the same list as in filter_lane.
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

  // TERM DECOMPOSITION
  // Each term is {negate, one-hot over the shift list of its slot in filter_lane}.
  logic [4:0] term [16];

  always_comb begin
    int value;
    logic [SW-1:0] offset;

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

    // A lane adds each term as its sample field with the sign bit inverted, which is the term plus
    // 2**(XW+shift-1). A subtracted term uses the inverted sample, which is the negated term minus
    // 2**shift. The offset below removes both, so no term needs sign extension.
    offset = SW'(ROUND);
    for (int s = 0; s < 16; s++) begin
      for (int o = 0; o < 4; o++) begin
        if (slot_shift(s, o) >= 0 && term[s][o]) begin
          offset = offset - (SW'(1) << (XW + slot_shift(s, o) - 1));
          if (term[s][4]) begin
            offset = offset + (SW'(1) << slot_shift(s, o));
          end
        end
      end
    end

    for (int s = 0; s < 16; s++) begin
      select[5 * s +: 5] = term[s];
    end
    select[80 +: SW] = offset;
  end

endmodule
