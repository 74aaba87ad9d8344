// Alignment of the four bank words into the integer sample window.
module align_mux #(
  parameter int WINDOW = 18
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 read_fire,     // read accepted by the bank port
  input  logic [5:0]           start,         // window column of position 0, chroma columns for chroma
  input  logic                 chroma,
  input  logic                 second,        // second read of a ring row
  input  logic [1:0]           base,          // physical slot of window slice 0
  input  logic [255:0]         rd_data,
  output logic [WINDOW*10-1:0] window
);

  // POSITION RANGE
  // Returns {first, last + 1} of the window positions that one read fills. A chroma read that starts
  // on an in-slot word 2 covers three words, as in the read scheduler.
  function automatic logic [9:0] position_range(input logic [3:0] column0, input logic is_chroma,
                                                input logic is_second);
    int word;
    int skipped;
    int words;
    int length [8];
    int low;
    int high;
    if (!is_chroma) begin
      word = column0[3:0] < 6 ? 0 : column0[3:0] < 10 ? 1 : 2;
      skipped = int'(column0[3:0]) - (column0[3:0] < 6 ? 0 : column0[3:0] < 10 ? 6 : 10);
    end else begin
      word = column0[2:0] >= 6 ? 1 : 0;
      skipped = int'(column0[2:0]) - (column0[2:0] >= 6 ? 6 : 0);
    end
    words = is_chroma && word == 1 ? 3 : 4;
    for (int k = 0; k < 8; k++) begin
      length[k] = is_chroma ? (word == 0 ? 6 : 2) : (word == 1 ? 4 : 6);
      word = is_chroma ? (word + 1) % 2 : (word + 1) % 3;
    end
    low = 0;
    high = -skipped;
    for (int k = 0; k < 8; k++) begin
      if (k < words) begin
        high += length[k];
      end
    end
    if (is_second) begin
      low = high;
      for (int k = 0; k < 8; k++) begin
        if (k >= words && k < words + 4) begin
          high += length[k];
        end
      end
    end
    if (is_chroma) begin
      low += 2;
      high += 2;
    end
    return {5'(low), 5'(high > 31 ? 31 : high)};
  endfunction

  // POSITION DECODE
  // Returns {bank[1:0], element[2:0]} for window position p.
  function automatic logic [4:0] position_select(input logic [5:0] column0, input logic is_chroma,
                                                 input logic [1:0] slot0, input logic [4:0] p);
    logic [6:0] column;
    logic [6:0] word;
    logic [3:0] offset;
    logic [2:0] slice;
    logic [2:0] element;
    logic [1:0] bank;

    if (!is_chroma) begin
      column = 7'(column0) + 7'(p);
      offset = column[3:0];
      slice = column[6:4];
      word = 7'(3 * slice) + (offset < 6 ? 7'd0 : offset < 10 ? 7'd1 : 7'd2);
      element = offset < 6 ? offset[2:0] : offset < 10 ? 3'(offset - 6) : 3'(offset - 10);
      bank = 2'(word + 7'd1 - 7'(slot0));
    end else begin
      column = 7'(column0) + 7'(p) - 7'd2;
      offset = {1'b0, column[2:0]};
      slice = column[5:3];
      element = offset >= 6 ? 3'(offset - 2) : offset[2:0];
      bank = 2'((offset >= 6 ? 3'd2 : 3'd0) - 3'(slot0) - slice);
    end
    return {bank, element};
  endfunction

  // ADDRESS-SIDE PIPELINE
  logic       read_valid [2];
  logic [5:0] read_start [2];
  logic       read_chroma [2];
  logic       read_second;
  logic [1:0] read_base [2];
  logic [4:0] first_position;
  logic [4:0] end_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= read_fire;
      read_valid[1] <= read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_start[0] <= start;
      read_chroma[0] <= chroma;
      read_second <= second;
      read_base[0] <= base;
    end
    if (read_valid[0]) begin
      {first_position, end_position} <= position_range(read_start[0][3:0], read_chroma[0], read_second);
      read_start[1] <= read_start[0];
      read_chroma[1] <= read_chroma[0];
      read_base[1] <= read_base[0];
    end
  end

  // Decode one cycle before the data arrives so that the mux selects come from flops.
  logic [WINDOW-1:0] load;
  logic [1:0]        bank_select [WINDOW];
  logic [2:0]        element_select [WINDOW];

  always_ff @(posedge clk) begin
    if (rst) begin
      load <= '0;
    end else begin
      for (int p = 0; p < WINDOW; p++) begin
        load[p] <= read_valid[1]
                   && 5'(p) >= first_position && 5'(p) < end_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[1]) begin
      for (int p = 0; p < WINDOW; p++) begin
        {bank_select[p], element_select[p]} <=
          position_select(read_start[1], read_chroma[1], read_base[1], 5'(p));
      end
    end
  end

  // WINDOW REGISTER
  logic [63:0] bank_word [4];

  for (genvar b = 0; b < 4; b++) begin : bank
    assign bank_word[b] = rd_data[64 * b +: 64];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < WINDOW; p++) begin
      if (load[p]) begin
        case (element_select[p])
          3'd0:    window[10 * p +: 10] <= bank_word[bank_select[p]][9:0];
          3'd1:    window[10 * p +: 10] <= bank_word[bank_select[p]][19:10];
          3'd2:    window[10 * p +: 10] <= bank_word[bank_select[p]][29:20];
          3'd3:    window[10 * p +: 10] <= bank_word[bank_select[p]][39:30];
          3'd4:    window[10 * p +: 10] <= bank_word[bank_select[p]][49:40];
          default: window[10 * p +: 10] <= bank_word[bank_select[p]][59:50];
        endcase
      end
    end
  end

endmodule
