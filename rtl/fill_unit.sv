// Reference fill stream into the window slots of both references.
module fill_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_active,
  input  logic         bist_clear,

  // FILL PORT
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  // BLOCK START
  input  logic         new_run,
  input  logic         release_window,     // next block starts a run and no engine reads the window
  output logic [1:0]   window_ok,
  input  logic         advance,
  output logic [3:0]   win_base,

  // BANK WRITES
  output logic [1:0]   wr_valid,
  input  logic [1:0]   wr_ready,
  output logic [15:0]  wr_addr,
  output logic [511:0] wr_data,

  // STATUS
  output logic         sync_wait,
  output logic         holding
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  logic flush;

  assign flush = rst || bist_clear;

  // BEAT BUFFER
  // Two beats deep, so that fill_ready can come from a flop and still take a
  // beat every cycle.
  logic [127:0] beat_buffer [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   beat_count;
  logic [1:0]   count_next;
  logic         ready_q;
  logic         accept;
  logic         pop;
  logic [127:0] head_beat;

  assign fill_ready = ready_q && !rst && !bist_active;
  assign accept = fill_valid && fill_ready;
  assign head_beat = beat_buffer[read_pointer];
  assign count_next = beat_count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_buffer[write_pointer] <= fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      beat_count <= 2'd0;
      ready_q <= 1'b1;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      beat_count <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  // SLOT STATE
  logic [1:0] slot_state [2][4];
  logic [1:0] head [2];                    // window slice 0, or oldest slot without a window
  logic [1:0] fill_slot [2];               // next slot in arrival order
  logic [1:0] window_valid;
  logic [1:0] in_step;

  // SLICE FRAMING
  logic [6:0] beat_index;                  // beat within the slice, row = beat_index / 2
  logic       slice_keep;
  logic       slice_ref;
  logic [1:0] slice_slot;
  logic       head_start;
  logic       head_ref;
  logic       head_restart;
  logic       at_start;
  logic       keep_slice;
  logic       slot_free;
  logic       write_free;
  logic       open_slice;
  logic       load_write;
  logic [6:0] index_next;
  logic [1:0] in_step_next;

  // WRITE REGISTER
  logic [1:0]   write_valid;
  logic [7:0]   write_addr;
  logic [255:0] write_data;
  logic         write_last;
  logic         write_ref;
  logic         write_done;

  assign head_start = head_beat[60];
  assign head_ref = head_beat[61];
  assign head_restart = head_beat[62];
  assign at_start = beat_index == 7'd0;
  assign keep_slice = in_step[head_ref] || head_restart;
  assign slot_free = slot_state[head_ref][fill_slot[head_ref]] == EMPTY;
  assign write_ref = write_valid[1];
  assign write_done = |(write_valid & wr_ready);
  assign write_free = write_valid == 2'b00 || write_done;

  // A beat without the start flag in the place of a slice start is dropped,
  // so the port finds the next slice after a broken or resumed stream.
  always_comb begin
    pop = 1'b0;
    if (beat_count != 2'd0 && !bist_active) begin
      if (at_start && head_start && keep_slice) begin
        pop = slot_free;
      end else if (beat_index[0] && slice_keep) begin
        pop = write_free;
      end else begin
        pop = 1'b1;
      end
    end
  end

  assign open_slice = pop && at_start && head_start && keep_slice;
  assign load_write = pop && beat_index[0] && slice_keep;

  // next framing state
  always_comb begin
    index_next = beat_index;
    if (pop && !at_start) begin
      index_next = beat_index + 7'd1;
    end else if (pop && head_start) begin
      index_next = 7'd1;
    end
  end

  assign in_step_next = open_slice ? in_step | (2'b01 << head_ref) : in_step;

  always_ff @(posedge clk) begin
    if (flush) begin
      beat_index <= 7'd0;
      slice_keep <= 1'b0;
      slice_ref <= 1'b0;
      slice_slot <= 2'd0;
    end else begin
      beat_index <= index_next;
      if (pop && at_start && head_start) begin
        slice_keep <= keep_slice;
        slice_ref <= head_ref;
        slice_slot <= fill_slot[head_ref];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_step <= 2'b00;
    end else begin
      in_step <= in_step_next;
    end
  end

  // ROW ASSEMBLY
  logic [127:0] row_first;
  logic [255:0] row_words;
  logic [255:0] row_rotated;

  always_ff @(posedge clk) begin
    if (pop && !beat_index[0]) begin
      row_first <= head_beat;
    end
  end

  // Word w of the row goes to bank (w - slot) mod 4.
  assign row_words = {head_beat, row_first};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] word;
      word = 2'(bank) + slice_slot;
      row_rotated[64*bank +: 64] = row_words[64*word +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_valid <= 2'b00;
    end else if (load_write) begin
      write_valid <= slice_ref ? 2'b10 : 2'b01;
    end else if (write_done) begin
      write_valid <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      write_addr <= {beat_index[6:1], slice_slot};
      write_data <= row_rotated;
      write_last <= beat_index == 7'd127;
    end
  end

  assign wr_valid = write_valid;
  assign wr_addr = {write_addr, write_addr};
  assign wr_data = {write_data, write_data};

  // SLOT UPDATE
  logic [1:0] state_next [2][4];
  logic [1:0] head_next [2];
  logic [1:0] fill_slot_next [2];
  logic [1:0] window_next;

  always_comb begin
    state_next = slot_state;
    head_next = head;
    fill_slot_next = fill_slot;
    window_next = window_valid;

    // slice opens
    if (open_slice) begin
      state_next[head_ref][fill_slot[head_ref]] = FILLING;
      fill_slot_next[head_ref] = fill_slot[head_ref] + 2'd1;
    end

    // last row written
    if (write_done && write_last) begin
      state_next[write_ref][write_addr[1:0]] = FULL;
    end

    // window moves
    // A new run needs three free slots, and the old window holds three of
    // the four, so it is dropped by release_window before the advance.
    for (int r = 0; r < 2; r++) begin
      logic [1:0] drop;
      drop = 2'd0;
      if (advance) begin
        if (window_valid[r]) begin
          drop = new_run ? 2'd3 : 2'd1;
        end
        window_next[r] = 1'b1;
      end else if (release_window && window_valid[r]) begin
        drop = 2'd3;
        window_next[r] = 1'b0;
      end
      for (int i = 0; i < 3; i++) begin
        if (2'(i) < drop) begin
          state_next[r][head[r] + 2'(i)] = EMPTY;
        end
      end
      head_next[r] = head[r] + drop;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < 4; s++) begin
          slot_state[r][s] <= EMPTY;
        end
        head[r] <= 2'd0;
        fill_slot[r] <= 2'd0;
      end
      window_valid <= 2'b00;
    end else begin
      slot_state <= state_next;
      head <= head_next;
      fill_slot <= fill_slot_next;
      window_valid <= window_next;
    end
  end

  assign win_base = {head[1], head[0]};

  // WINDOW ANSWER
  // Both answers are registered from the next state, and new_run picks one,
  // so window_ok is correct in the cycle right after an advance.
  logic [1:0] ok_new_run;
  logic [1:0] ok_same_run;
  logic [1:0] ok_new_run_next;
  logic [1:0] ok_same_run_next;
  logic       holding_next;

  always_comb begin
    holding_next = count_next != 2'd0 || index_next != 7'd0;
    for (int r = 0; r < 2; r++) begin
      logic [3:0] full;
      logic [3:0] in_window;
      logic [1:0] base;
      base = head_next[r];
      for (int s = 0; s < 4; s++) begin
        full[s] = state_next[r][s] == FULL;
        in_window[s] = window_next[r] && 2'(s - base) != 2'd3;
        if (state_next[r][s] != EMPTY && !in_window[s]) begin
          holding_next = 1'b1;
        end
      end
      ok_new_run_next[r] = !window_next[r] && full[base] && full[base + 2'd1] && full[base + 2'd2];
      if (window_next[r]) begin
        ok_same_run_next[r] = full[base + 2'd1] && full[base + 2'd2] && full[base + 2'd3];
      end else begin
        ok_same_run_next[r] = ok_new_run_next[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      ok_new_run <= 2'b00;
      ok_same_run <= 2'b00;
      holding <= 1'b0;
    end else begin
      ok_new_run <= ok_new_run_next;
      ok_same_run <= ok_same_run_next;
      holding <= holding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_wait <= 1'b1;
    end else begin
      sync_wait <= in_step_next != 2'b11;
    end
  end

  assign window_ok = new_run ? ok_new_run : ok_same_run;

endmodule
