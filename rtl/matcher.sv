// Boundary SAD of one engine's candidates against the neighbor ring.
module matcher (
  input  logic            clk,
  input  logic            rst,

  // BLOCK START
  input  logic            start,
  input  logic [3:0]      sides,              // [0] top [1] left [2] right [3] bottom
  input  logic [639:0]    ring_samples,

  // RING ROWS FROM THE ENGINE
  input  logic            ring_row_valid,
  input  logic [1:0]      ring_row_cand,
  input  logic [4:0]      ring_row_index,
  input  logic [179:0]    ring_row_samples,

  // COSTS
  output logic            cost_valid,
  output logic [1:0]      cost_cand,
  output logic [15:0]     cost
);

  localparam int TOP = 0;
  localparam int LEFT = 16;
  localparam int RIGHT = 32;
  localparam int BOTTOM = 48;

  function automatic logic [9:0] ring_at(input int index);
    return ring_samples[10 * index +: 10];
  endfunction

  function automatic logic [9:0] absolute_difference(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] forward;
    logic [9:0]  backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[10] ? backward[9:0] : forward[9:0];
  endfunction

  // SIDES OF THE BLOCK
  logic [3:0] sides_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sides_q <= 4'd0;
    end else if (start) begin
      sides_q <= sides;
    end
  end

  // STAGE 1 INPUT REGISTER
  logic         row_valid_1;
  logic [1:0]   cand_1;
  logic [4:0]   index_1;
  logic [179:0] samples_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_1 <= 1'b0;
    end else begin
      row_valid_1 <= ring_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_row_valid) begin
      cand_1 <= ring_row_cand;
      index_1 <= ring_row_index;
      samples_1 <= ring_row_samples;
    end
  end

  // STAGE 2 TOP AND BOTTOM DIFFERENCES, SIDE SELECT
  logic       top_row;
  logic       bottom_row;
  logic       side_row;
  logic [3:0] side_pick;

  assign top_row = (index_1 == 5'd0);
  assign bottom_row = (index_1 == 5'd17);
  assign side_row = !top_row && !bottom_row;

  // Rows 1 to 16 map to left and right entries 0 to 15, and index 16 wraps
  // to 0 in four bits, so one subtract gives the entry for every side row.
  assign side_pick = index_1[3:0] - 4'd1;

  logic         row_valid_2;
  logic [1:0]   cand_2;
  logic         first_2;
  logic         last_2;
  logic         side_row_2;
  logic         left_on_2;
  logic         right_on_2;
  logic [9:0]   edge_difference_2 [16];
  logic [9:0]   left_sample_2;
  logic [9:0]   right_sample_2;
  logic [9:0]   left_ring_2;
  logic [9:0]   right_ring_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_2 <= 1'b0;
    end else begin
      row_valid_2 <= row_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    cand_2 <= cand_1;
    first_2 <= top_row;
    last_2 <= bottom_row;
    side_row_2 <= side_row;
    left_on_2 <= side_row && sides_q[1];
    right_on_2 <= side_row && sides_q[2];
    left_sample_2 <= samples_1[9:0];
    right_sample_2 <= samples_1[179:170];
    left_ring_2 <= ring_at(LEFT + int'(side_pick));
    right_ring_2 <= ring_at(RIGHT + int'(side_pick));
    for (int column = 0; column < 16; column++) begin
      if ((top_row && sides_q[0]) || (bottom_row && sides_q[3])) begin
        edge_difference_2[column] <= absolute_difference(samples_1[10 * (column + 1) +: 10],
                                                         top_row ? ring_at(TOP + column) : ring_at(BOTTOM + column));
      end else begin
        edge_difference_2[column] <= 10'd0;
      end
    end
  end

  // STAGE 3 SIDE DIFFERENCES, FIRST ADDER LEVEL
  logic         row_valid_3;
  logic [1:0]   cand_3;
  logic         first_3;
  logic         last_3;
  logic [10:0]  sum_3 [8];
  logic [9:0]   left_difference;
  logic [9:0]   right_difference;

  assign left_difference = left_on_2 ? absolute_difference(left_sample_2, left_ring_2) : 10'd0;
  assign right_difference = right_on_2 ? absolute_difference(right_sample_2, right_ring_2) : 10'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_3 <= 1'b0;
    end else begin
      row_valid_3 <= row_valid_2;
    end
  end

  // A side row has no top or bottom terms, so its two differences take the
  // place of the first two sums.
  always_ff @(posedge clk) begin
    cand_3 <= cand_2;
    first_3 <= first_2;
    last_3 <= last_2;
    for (int pair = 0; pair < 8; pair++) begin
      sum_3[pair] <= {1'b0, edge_difference_2[2 * pair]} + {1'b0, edge_difference_2[2 * pair + 1]};
    end
    if (side_row_2) begin
      sum_3[0] <= {1'b0, left_difference};
      sum_3[1] <= {1'b0, right_difference};
    end
  end

  // STAGES 4 TO 6 ADDER TREE
  logic         row_valid_4;
  logic         row_valid_5;
  logic         row_valid_6;
  logic [1:0]   cand_4;
  logic [1:0]   cand_5;
  logic [1:0]   cand_6;
  logic         first_4;
  logic         first_5;
  logic         first_6;
  logic         last_4;
  logic         last_5;
  logic         last_6;
  logic [11:0]  sum_4 [4];
  logic [12:0]  sum_5 [2];
  logic [13:0]  row_sum_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_4 <= 1'b0;
      row_valid_5 <= 1'b0;
      row_valid_6 <= 1'b0;
    end else begin
      row_valid_4 <= row_valid_3;
      row_valid_5 <= row_valid_4;
      row_valid_6 <= row_valid_5;
    end
  end

  always_ff @(posedge clk) begin
    cand_4 <= cand_3;
    cand_5 <= cand_4;
    cand_6 <= cand_5;
    first_4 <= first_3;
    first_5 <= first_4;
    first_6 <= first_5;
    last_4 <= last_3;
    last_5 <= last_4;
    last_6 <= last_5;
    for (int pair = 0; pair < 4; pair++) begin
      sum_4[pair] <= {1'b0, sum_3[2 * pair]} + {1'b0, sum_3[2 * pair + 1]};
    end
    for (int pair = 0; pair < 2; pair++) begin
      sum_5[pair] <= {1'b0, sum_4[2 * pair]} + {1'b0, sum_4[2 * pair + 1]};
    end
    row_sum_6 <= {1'b0, sum_5[0]} + {1'b0, sum_5[1]};
  end

  // STAGE 7 ACCUMULATE PER CANDIDATE
  logic [15:0] total [4];
  logic [15:0] total_next;

  // At most 64 samples of 1023 reach 65,472, so the sum never wraps.
  assign total_next = (first_6 ? 16'd0 : total[cand_6]) + {2'd0, row_sum_6};

  always_ff @(posedge clk) begin
    if (row_valid_6) begin
      total[cand_6] <= total_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= row_valid_6 && last_6;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid_6 && last_6) begin
      cost_cand <= cand_6;
      cost <= total_next;
    end
  end

endmodule
