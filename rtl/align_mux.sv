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

  // POSITION DECODE
  // Returns {load, bank[1:0], element[2:0]} for window position p.
  function automatic logic [5:0] position_select(input logic [5:0] column0, input logic is_chroma,
                                                 input logic is_second, input logic [1:0] slot0,
                                                 input int p);
    logic [6:0] column;
    logic [6:0] first_word;
    logic [6:0] word;
    logic [6:0] delta;
    logic [3:0] offset;
    logic [2:0] slice;
    logic [2:0] element;
    logic [1:0] bank;
    logic       usable;
    logic       short_read;

    if (!is_chroma) begin
      offset = column0[3:0];
      slice = {1'b0, column0[5:4]};
      first_word = 7'(3 * slice) + (offset < 6 ? 7'd0 : offset < 10 ? 7'd1 : 7'd2);
      column = 7'(column0) + 7'(p);
      offset = column[3:0];
      slice = column[6:4];
      word = 7'(3 * slice) + (offset < 6 ? 7'd0 : offset < 10 ? 7'd1 : 7'd2);
      element = offset < 6 ? offset[2:0] : offset < 10 ? 3'(offset - 6) : 3'(offset - 10);
      bank = 2'(word + 7'd1 - 7'(slot0));
      usable = 1'b1;
    end else begin
      offset = {1'b0, column0[2:0]};
      first_word = {column0[5:3], 1'b0} + (offset >= 6 ? 7'd1 : 7'd0);
      column = 7'(column0) + 7'(p) - 7'd2;
      offset = {1'b0, column[2:0]};
      slice = column[5:3];
      word = {2'b0, slice, 1'b0} + (offset >= 6 ? 7'd1 : 7'd0);
      element = offset >= 6 ? 3'(offset - 2) : offset[2:0];
      bank = 2'((offset >= 6 ? 3'd2 : 3'd0) - 3'(slot0) - slice);
      usable = p >= 2;
    end

    // A chroma read that starts on an odd word covers three words, see the read scheduler.
    short_read = is_chroma && first_word[0];
    delta = word - first_word - (is_second ? (short_read ? 7'd3 : 7'd4) : 7'd0);
    return {usable && delta < (short_read && !is_second ? 7'd3 : 7'd4), bank, element};
  endfunction

  // ADDRESS-SIDE PIPELINE
  logic       read_valid [2];
  logic [5:0] read_start [2];
  logic       read_chroma [2];
  logic       read_second [2];
  logic [1:0] read_base [2];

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
      read_second[0] <= second;
      read_base[0] <= base;
    end
    if (read_valid[0]) begin
      read_start[1] <= read_start[0];
      read_chroma[1] <= read_chroma[0];
      read_second[1] <= read_second[0];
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
                   && position_select(read_start[1], read_chroma[1], read_second[1], read_base[1], p)[5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[1]) begin
      for (int p = 0; p < WINDOW; p++) begin
        {bank_select[p], element_select[p]} <=
          position_select(read_start[1], read_chroma[1], read_second[1], read_base[1], p)[4:0];
      end
    end
  end

  // WINDOW REGISTER
  always_ff @(posedge clk) begin
    for (int p = 0; p < WINDOW; p++) begin
      if (load[p]) begin
        window[10 * p +: 10] <= rd_data[64 * bank_select[p] + 10 * element_select[p] +: 10];
      end
    end
  end

endmodule
