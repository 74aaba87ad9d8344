// Read scheduler of the interpolation engine.
module read_scheduler #(
  parameter int LANES = 8,
  parameter int CREDITS = 12
) (
  input  logic         clk,
  input  logic         rst,

  // MATCH JOB
  input  logic         match_start,
  output logic         match_ready,
  input  logic [1:0]   win_base,
  input  logic [3:0]   cand_valid,
  input  logic [103:0] cand_mv,

  // BLEND JOB
  input  logic         blend_valid,
  output logic         blend_ready,
  input  logic [2:0]   blend_passes,
  input  logic [2:0]   blend_count,
  input  logic [103:0] blend_mv,
  input  logic [27:0]  blend_weight,
  input  logic         beat_taken,     // one hypothesis beat left the engine

  // BANK PORT
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [31:0]  rd_addr,

  // TOKEN
  output logic         token_fire,
  output logic         token_read,
  output logic         token_ring,
  output logic         token_done,
  output logic         token_run,
  output logic         token_zero,
  output logic [5:0]   token_start,    // first window column, chroma columns for chroma runs
  output logic         token_chroma,
  output logic         token_second,
  output logic [1:0]   token_base,
  output logic [1:0]   token_cand,
  output logic [4:0]   token_index,
  output logic         token_row_end,
  output logic [1:0]   token_lane_run,
  output logic         token_beat,
  output logic         token_half,
  output logic         token_parity,

  // PASS CONTEXT
  output logic [39:0]  pass_context    // parity p at [20p +: 20], see context_word
);

  localparam int LUMA_RUNS = (16 + LANES - 1) / LANES;
  localparam int CHROMA_RUNS = (8 + LANES - 1) / LANES;
  localparam int FIRST_BEAT_RUN = 7 / LANES;
  localparam int SECOND_BEAT_RUN = 15 / LANES;
  localparam int CW = $clog2(CREDITS + 1);

  typedef enum logic [2:0] {IDLE, MATCH, MATCH_END, WAIT_BLEND, PASS_START, PASS} state_t;
  typedef enum logic [1:0] {LUMA, CB, CR, ZERO} phase_t;

  state_t state;
  phase_t phase;

  // MATCH STATE
  logic [5:0] ring_start [4];     // 15 + rx
  logic [5:0] ring_top [4];       // 23 + ry
  logic       ring_split [4];     // ring row spans five words
  logic [3:0] cand_left;
  logic       cand_active;
  logic [1:0] cand;
  logic [4:0] ring_row;
  logic       second;
  logic       split;

  // PASS STATE
  logic [103:0] hyp_mv;
  logic [27:0]  hyp_weight;
  logic [2:0]   passes;
  logic [2:0]   count;
  logic [1:0]   pass;
  logic [1:0]   next_pass;
  logic         parity;
  logic [5:0]   step;
  logic [1:0]   run;
  logic [5:0]   luma_start;
  logic [5:0]   chroma_start;
  logic [5:0]   chroma_top;

  // TOKEN POSITION
  logic [5:0] row;
  logic [5:0] start;

  // ISSUE REGISTER
  logic          issue_valid;
  logic [CW-1:0] credits_used;

  // RING GEOMETRY
  function automatic logic [12:0] ring_geometry(input logic [25:0] mv);
    logic signed [12:0] qx;
    logic signed [12:0] qy;
    logic signed [12:0] rx;
    logic signed [12:0] ry;
    logic [5:0] column;
    qx = mv[12:0];
    qy = mv[25:13];
    rx = (qx + 13'sd2) >>> 2;
    ry = (qy + 13'sd2) >>> 2;
    column = 6'(rx + 13'sd15);
    return {column[3:0] == 4'd5 || column[3:0] == 4'd9 || column[3:0] == 4'd15,
            6'(ry + 13'sd23), column};
  endfunction

  // BANK ADDRESSES
  // Chroma words 0 and 2 of one slot and word 0 of the slot after next share a bank, so a chroma
  // read that starts on an in-slot word 2 covers three words and the next read starts after them.
  function automatic logic [31:0] bank_addresses(input logic [5:0] window_row, input logic [5:0] column,
                                                 input logic is_chroma, input logic is_second,
                                                 input logic [1:0] slot0);
    logic [1:0]  slice0;
    logic [2:0]  first;        // word of the first sample within its slot, counted in its plane
    logic        short_read;
    logic [3:0]  index;
    logic [1:0]  slice;
    logic [1:0]  in_slot;
    logic [1:0]  slot;
    logic [1:0]  bank;
    logic [31:0] result;
    result = '0;
    if (!is_chroma) begin
      slice0 = column[5:4];
      first = column[3:0] < 6 ? 3'd0 : column[3:0] < 10 ? 3'd1 : 3'd2;
    end else begin
      slice0 = column[4:3];
      first = column[2:0] >= 6 ? 3'd1 : 3'd0;
    end
    short_read = is_chroma && first[0];
    if (is_second) begin
      first = first + (short_read ? 3'd3 : 3'd4);
      short_read = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      index = 4'(first) + 4'(k);
      if (!is_chroma) begin
        slice = slice0 + 2'(index / 4'd3);
        in_slot = 2'(index % 4'd3) + 2'd1;
      end else begin
        slice = slice0 + 2'(index >> 1);
        in_slot = index[0] ? 2'd2 : 2'd0;
      end
      slot = slice + slot0;
      bank = in_slot - slot;
      // Each byte is written at a constant offset. Yosys writes a variable offset as a part-select
      // that starts below bit 0, and Verilator reads that from bit 0 in the mutants check.
      if (!(short_read && k == 3)) begin
        for (int b = 0; b < 4; b++) begin
          if (bank == 2'(b)) begin
            result[8 * b +: 8] = {window_row, slot};
          end
        end
      end
    end
    return result;
  endfunction

  // CHROMA SPLIT
  // A chroma run needs LANES + 3 samples, fewer in the last run of a row. Three words starting at
  // in-slot column 6 hold 10 samples, starting at column 7 they hold 9.
  localparam int LAST_CHROMA_SAMPLES = 8 - (CHROMA_RUNS - 1) * LANES + 3;

  logic [3:0] chroma_samples;
  logic       chroma_split;

  assign chroma_samples = run == 2'(CHROMA_RUNS - 1) ? 4'(LAST_CHROMA_SAMPLES) : 4'(LANES + 3);
  assign chroma_split = start[2:0] == 3'd7 ? chroma_samples > 4'd9
                      : start[2:0] == 3'd6 ? chroma_samples > 4'd10
                      : 1'b0;

  // NEXT TOKEN
  logic       next_valid;
  logic       next_read;
  logic       next_beat;
  logic       next_last;
  logic       next_first;     // first of the two reads of a split chroma run
  logic       pass_end;

  always_comb begin
    next_valid = 1'b0;
    next_read = 1'b0;
    next_beat = 1'b0;
    next_last = 1'b0;
    next_first = 1'b0;
    pass_end = 1'b0;
    case (state)
      MATCH: begin
        next_valid = cand_active;
        next_read = 1'b1;
      end
      MATCH_END: begin
        next_valid = 1'b1;
      end
      PASS: begin
        next_valid = 1'b1;
        case (phase)
          LUMA: begin
            next_read = 1'b1;
            next_beat = step >= 6'd7
                        && (run == 2'(FIRST_BEAT_RUN) || run == 2'(SECOND_BEAT_RUN));
          end
          CB, CR: begin
            next_read = 1'b1;
            next_first = chroma_split && !second;
            next_beat = step >= 6'd3 && run == 2'(CHROMA_RUNS - 1) && !next_first;
            pass_end = phase == CR && step == 6'd10 && run == 2'(CHROMA_RUNS - 1) && !next_first;
          end
          default: begin
            next_beat = 1'b1;
            pass_end = step == 6'd47;
          end
        endcase
        next_last = pass_end && 3'(pass) == passes - 3'd1;
      end
      default: ;
    endcase
  end

  // The sequencer loads a new token whenever the skid register is empty, so rd_ready only steers
  // the issue and skid registers and never reaches the sequencer state.
  logic load;
  logic skid_valid;

  assign token_fire = issue_valid && (!token_read || rd_ready);
  assign load = !skid_valid && next_valid && (!next_beat || credits_used < CW'(CREDITS));

  // PASS SETUP
  // The next pass is set up in the cycle of the last token of the current one.
  logic [1:0]  setup_pass;
  logic [25:0] setup_mv;
  logic        setup_real;

  assign setup_pass = next_pass;
  assign setup_mv = hyp_mv[26 * setup_pass +: 26];
  assign setup_real = 3'(setup_pass) < count;

  logic signed [12:0] setup_qx;
  logic signed [12:0] setup_qy;

  assign setup_qx = setup_mv[12:0];
  assign setup_qy = setup_mv[25:13];

  logic [19:0] context_word;

  // {last, pass, weight, fyc, fxc, fy, fx}
  assign context_word = {
    3'(setup_pass) == passes - 3'd1,
    setup_pass,
    setup_real ? hyp_weight[7 * setup_pass +: 7] : 7'd0,
    setup_mv[15:13],
    setup_mv[2:0],
    setup_mv[14:13],
    setup_mv[1:0]};

  task automatic start_pass();
    pass <= setup_pass;
    next_pass <= setup_pass + 2'd1;
    parity <= !parity;
    step <= '0;
    run <= '0;
    if (setup_real) begin
      phase <= LUMA;
    end else begin
      phase <= ZERO;
    end
    second <= 1'b0;
    luma_start <= 6'((setup_qx >>> 2) + 13'sd13);
    chroma_start <= 6'((setup_qx >>> 3) + 13'sd7);
    chroma_top <= 6'(((setup_qy >>> 3) + 13'sd11) <<< 1);
    start <= 6'((setup_qx >>> 2) + 13'sd13);
    row <= 6'((setup_qy >>> 2) + 13'sd21);
    // Constant halves, as in bank_addresses
    if (parity) begin
      pass_context[19:0] <= context_word;
    end else begin
      pass_context[39:20] <= context_word;
    end
  endtask

  // SEQUENCER
  logic [1:0] first_left;

  always_comb begin
    first_left = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (cand_left[k]) begin
        first_left = 2'(k);
      end
    end
  end

  task automatic pick_candidate();
    cand_active <= 1'b1;
    cand <= first_left;
    cand_left[first_left] <= 1'b0;
    start <= ring_start[first_left];
    row <= ring_top[first_left];
    split <= ring_split[first_left];
    ring_row <= '0;
    second <= 1'b0;
  endtask

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cand_active <= 1'b0;
      blend_ready <= 1'b0;
      parity <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (match_start) begin
            state <= MATCH;
            cand_left <= cand_valid;
            cand_active <= 1'b0;
            for (int k = 0; k < 4; k++) begin
              {ring_split[k], ring_top[k], ring_start[k]} <= ring_geometry(cand_mv[26 * k +: 26]);
            end
          end
        end

        MATCH: begin
          if (!cand_active) begin
            if (cand_left == 4'd0) begin
              state <= MATCH_END;
            end else begin
              pick_candidate();
            end
          end else if (load) begin
            if (split && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              ring_row <= ring_row + 5'd1;
              row <= row + 6'd1;
              if (ring_row == 5'd17) begin
                if (cand_left == 4'd0) begin
                  cand_active <= 1'b0;
                  state <= MATCH_END;
                end else begin
                  pick_candidate();
                end
              end
            end
          end
        end

        MATCH_END: begin
          if (load) begin
            state <= WAIT_BLEND;
            blend_ready <= 1'b1;
          end
        end

        WAIT_BLEND: begin
          if (blend_valid) begin
            state <= PASS_START;
            blend_ready <= 1'b0;
            hyp_mv <= blend_mv;
            hyp_weight <= blend_weight;
            passes <= blend_passes;
            count <= blend_count;
            next_pass <= 2'd0;
          end
        end

        PASS_START: begin
          state <= PASS;
          start_pass();
        end

        default: begin
          if (load) begin
            case (phase)
              LUMA: begin
                if (run == 2'(LUMA_RUNS - 1)) begin
                  run <= '0;
                  step <= step + 6'd1;
                  if (step == 6'd22) begin
                    phase <= CB;
                    step <= '0;
                    start <= chroma_start;
                    row <= chroma_top;
                  end else begin
                    start <= luma_start;
                    row <= row + 6'd1;
                  end
                end else begin
                  run <= run + 2'd1;
                  start <= start + 6'(LANES);
                end
              end

              CB, CR: begin
                second <= next_first;
                if (!next_first) begin
                  if (run == 2'(CHROMA_RUNS - 1)) begin
                    run <= '0;
                    step <= step + 6'd1;
                    start <= chroma_start;
                    row <= row + 6'd2;
                    if (phase == CB && step == 6'd10) begin
                      phase <= CR;
                      step <= '0;
                      row <= chroma_top + 6'd1;
                    end
                  end else begin
                    run <= run + 2'd1;
                    start <= start + 6'(LANES);
                  end
                end
              end

              default: begin
                step <= step + 6'd1;
              end
            endcase

            if (pass_end) begin
              if (next_last) begin
                state <= IDLE;
              end else begin
                start_pass();
              end
            end
          end
        end
      endcase
    end
  end

  // ISSUE AND SKID REGISTERS
  localparam int TW = 60;

  logic [TW-1:0] next_token;
  logic [TW-1:0] skid_token;
  logic          skid_read;
  logic          next_is_ring;
  logic          next_is_chroma;

  assign next_is_ring = state == MATCH;
  assign next_is_chroma = state == PASS && (phase == CB || phase == CR);
  assign next_token = {
    bank_addresses(row, start, next_is_chroma, second, win_base),
    next_read,
    next_is_ring,
    state == MATCH_END,
    state == PASS && phase != ZERO && !next_first,
    state == PASS && phase == ZERO,
    start,
    next_is_chroma,
    second,
    win_base,
    cand,
    ring_row,
    !split || second,
    run,
    next_beat,
    phase == LUMA && run == 2'(SECOND_BEAT_RUN),
    parity};

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      rd_valid <= 1'b0;
      skid_valid <= 1'b0;
      credits_used <= '0;
      match_ready <= 1'b0;
    end else begin
      if (!issue_valid || token_fire) begin
        issue_valid <= skid_valid || load;
        rd_valid <= skid_valid ? skid_read : load && next_read;
        skid_valid <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
      end
      credits_used <= credits_used + CW'(load && next_beat) - CW'(beat_taken);
      match_ready <= state == IDLE && !match_start && !skid_valid && !(rd_valid && !rd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load && issue_valid && !token_fire) begin
      skid_token <= next_token;
      skid_read <= next_read;
    end
    if (!issue_valid || token_fire) begin
      {rd_addr, token_read, token_ring, token_done, token_run, token_zero, token_start, token_chroma,
       token_second, token_base, token_cand, token_index, token_row_end, token_lane_run, token_beat,
       token_half, token_parity} <= skid_valid ? skid_token : next_token;
    end
  end

endmodule
