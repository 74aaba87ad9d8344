// Interpolation engine of one reference picture.
module interp_engine #(
  parameter int LANES = 8
) (
  input  logic           clk,
  input  logic           rst,

  // MATCH JOB
  input  logic           match_start,
  output logic           match_ready,
  input  logic [1:0]     win_base,
  input  logic [3:0]     cand_valid,
  input  logic [4*26-1:0] cand_mv,

  // RING ROWS
  output logic           ring_row_valid,
  output logic [1:0]     ring_row_cand,
  output logic [4:0]     ring_row_index,
  output logic [18*10-1:0] ring_row_samples,
  output logic           match_done,

  // BLEND JOB
  input  logic           blend_valid,
  output logic           blend_ready,
  input  logic [2:0]     blend_passes,
  input  logic [2:0]     blend_count,
  input  logic [4*26-1:0] blend_mv,
  input  logic [4*7-1:0] blend_weight,

  // HYPOTHESIS BEATS
  output logic           hyp_valid,
  input  logic           hyp_ready,
  output logic [79:0]    hyp_data,
  output logic [6:0]     hyp_weight,
  output logic [5:0]     hyp_beat,
  output logic [1:0]     hyp_pass,
  output logic           hyp_last_pass,

  // BANK PORT
  output logic           rd_valid,
  input  logic           rd_ready,
  output logic [31:0]    rd_addr,
  input  logic [255:0]   rd_data
);

  localparam int WINDOW = LANES + 7 > 18 ? LANES + 7 : 18;
  // Beats in flight from the issue register to the FIFO output are bounded by the credits.
  localparam int FIFO_DEPTH = 11;
  localparam int CREDITS = FIFO_DEPTH + 1;

  // READ SCHEDULER
  logic        token_fire;
  logic        token_read;
  logic        token_ring;
  logic        token_done;
  logic        token_run;
  logic        token_zero;
  logic [5:0]  token_start;
  logic        token_chroma;
  logic        token_second;
  logic [1:0]  token_base;
  logic [1:0]  token_cand;
  logic [4:0]  token_index;
  logic        token_row_end;
  logic [1:0]  token_lane_run;
  logic        token_beat;
  logic        token_half;
  logic        token_parity;
  logic [39:0] pass_context;
  logic        beat_taken;

  assign beat_taken = hyp_valid && hyp_ready;

  read_scheduler #(
    .LANES(LANES),
    .CREDITS(CREDITS)
  ) scheduler (
    .clk,
    .rst,
    .match_start,
    .match_ready,
    .win_base,
    .cand_valid,
    .cand_mv,
    .blend_valid,
    .blend_ready,
    .blend_passes,
    .blend_count,
    .blend_mv,
    .blend_weight,
    .beat_taken,
    .rd_valid,
    .rd_ready,
    .rd_addr,
    .token_fire,
    .token_read,
    .token_ring,
    .token_done,
    .token_run,
    .token_zero,
    .token_start,
    .token_chroma,
    .token_second,
    .token_base,
    .token_cand,
    .token_index,
    .token_row_end,
    .token_lane_run,
    .token_beat,
    .token_half,
    .token_parity,
    .pass_context
  );

  // TOKEN PIPELINE
  // Stage 1 holds the token from the edge that accepts its read, stage 4 is the window register.
  typedef struct packed {
    logic       run;
    logic       zero;
    logic       beat;
    logic       half;
    logic       chroma;
    logic [1:0] lane_run;
    logic       parity;
  } stage_tag_t;

  typedef struct packed {
    logic       ring;
    logic       done;
    logic       row_end;
    logic [1:0] cand;
    logic [4:0] index;
  } ring_tag_t;

  stage_tag_t tag [1:8];
  ring_tag_t  ring_tag [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 8; s++) begin
        tag[s] <= '0;
      end
      for (int s = 1; s <= 3; s++) begin
        ring_tag[s] <= '0;
      end
    end else begin
      tag[1] <= '0;
      ring_tag[1] <= '0;
      if (token_fire) begin
        tag[1] <= '{run: token_run, zero: token_zero, beat: token_beat, half: token_half,
                    chroma: token_chroma, lane_run: token_lane_run, parity: token_parity};
        ring_tag[1] <= '{ring: token_ring, done: token_done, row_end: token_row_end,
                         cand: token_cand, index: token_index};
      end
      for (int s = 2; s <= 8; s++) begin
        tag[s] <= tag[s - 1];
      end
      for (int s = 2; s <= 3; s++) begin
        ring_tag[s] <= ring_tag[s - 1];
      end
    end
  end

  // PASS CONTEXT FIELDS
  function automatic logic [19:0] context_word(input logic [39:0] context_pair, input logic select_parity);
    return context_pair[20 * select_parity +: 20];
  endfunction

  // ALIGNMENT
  logic [WINDOW*10-1:0] window;

  align_mux #(
    .WINDOW(WINDOW)
  ) alignment (
    .clk,
    .rst,
    .read_fire(token_fire && token_read),
    .start(token_start),
    .chroma(token_chroma),
    .second(token_second),
    .base(token_base),
    .rd_data,
    .window
  );

  // RING ROW OUTPUT
  assign ring_row_samples = window[18*10-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_row_valid <= 1'b0;
      match_done <= 1'b0;
    end else begin
      ring_row_valid <= ring_tag[3].ring && ring_tag[3].row_end;
      match_done <= ring_tag[3].done;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_tag[3].ring) begin
      ring_row_cand <= ring_tag[3].cand;
      ring_row_index <= ring_tag[3].index;
    end
  end

  // HORIZONTAL SELECTS
  logic [19:0] horizontal_context;
  logic [83:0] horizontal_decode;
  logic [83:0] horizontal_select;

  assign horizontal_context = context_word(pass_context, tag[3].parity);

  filter_coefficients horizontal_coefficients (
    .chroma(tag[3].chroma),
    .phase(tag[3].chroma ? horizontal_context[6:4] : {1'b0, horizontal_context[1:0]}),
    .select(horizontal_decode)
  );

  always_ff @(posedge clk) begin
    if (tag[3].run) begin
      horizontal_select <= horizontal_decode;
    end
  end

  // HORIZONTAL LANES
  logic [17:0] horizontal_sum [LANES];

  for (genvar i = 0; i < LANES; i++) begin : horizontal
    logic [8*11-1:0] taps;

    for (genvar t = 0; t < 8; t++) begin : tap
      assign taps[11 * t +: 11] = {1'b0, window[10 * (i + t) +: 10]};
    end

    filter_lane #(
      .XW(11),
      .SW(18),
      .ROUND(2)
    ) lane (
      .clk,
      .taps,
      .select(horizontal_select),
      .load_terms(tag[4].run),
      .load_sum(tag[5].run),
      .sum(horizontal_sum[i])
    );
  end

  // VERTICAL SELECTS
  logic [19:0] vertical_context;
  logic [83:0] vertical_decode;
  logic [83:0] vertical_select;

  assign vertical_context = context_word(pass_context, tag[5].parity);

  filter_coefficients vertical_coefficients (
    .chroma(tag[5].chroma),
    .phase(tag[5].chroma ? vertical_context[9:7] : {1'b0, vertical_context[3:2]}),
    .select(vertical_decode)
  );

  always_ff @(posedge clk) begin
    if (tag[5].run) begin
      vertical_select <= vertical_decode;
    end
  end

  // VERTICAL WINDOWS
  // Column c keeps its last eight horizontal results, newest in entry 7. Chroma uses columns 0 to 7
  // and the newest four entries, so the luma and chroma windows share flops.
  logic [15:0] column_window [16][8];
  logic [15:0] newest [LANES];

  for (genvar i = 0; i < LANES; i++) begin : result
    assign newest[i] = horizontal_sum[i][17:2];
  end

  for (genvar c = 0; c < 16; c++) begin : column
    always_ff @(posedge clk) begin
      if (tag[6].run && int'(tag[6].lane_run) == c / LANES && (!tag[6].chroma || c < 8)) begin
        for (int d = 0; d < 7; d++) begin
          column_window[c][d] <= column_window[c][d + 1];
        end
        column_window[c][7] <= newest[c % LANES];
      end
    end
  end

  // VERTICAL LANES
  logic [22:0] vertical_sum [LANES];

  for (genvar i = 0; i < LANES; i++) begin : vertical
    logic [8*16-1:0] taps;

    always_comb begin
      taps = '0;
      for (int r = 0; r * LANES + i < 16; r++) begin
        if (int'(tag[6].lane_run) == r) begin
          for (int t = 0; t < 7; t++) begin
            taps[16 * t +: 16] = column_window[r * LANES + i][t + 1];
          end
          if (tag[6].chroma) begin
            for (int t = 2; t < 5; t++) begin
              taps[16 * t +: 16] = column_window[r * LANES + i][t + 3];
            end
          end
        end
      end
      if (tag[6].chroma) begin
        taps[16 * 5 +: 16] = newest[i];
      end else begin
        taps[16 * 7 +: 16] = newest[i];
      end
    end

    filter_lane #(
      .XW(16),
      .SW(23),
      .ROUND(512)
    ) lane (
      .clk,
      .taps,
      .select(vertical_select),
      .load_terms(tag[6].run),
      .load_sum(tag[7].run),
      .sum(vertical_sum[i])
    );
  end

  // CLIP
  logic [9:0] clipped [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (vertical_sum[i][22]) begin
        clipped[i] = 10'd0;
      end else if (vertical_sum[i][21:20] != 2'd0) begin
        clipped[i] = 10'd1023;
      end else begin
        clipped[i] = vertical_sum[i][19:10];
      end
    end
  end

  // GEARBOX
  // Column x of a row comes from run x / LANES. A beat leaves with the run that completes it, so only
  // the columns of earlier runs are held in the row buffer. With eight lanes no column is held.
  function automatic logic buffered(input int x);
    return x / LANES != (8 * (x / 8) + 7) / LANES;
  endfunction

  logic [9:0] half_sample [2][8];
  logic [9:0] beat_sample [8];

  for (genvar x = 0; x < 16; x++) begin : row_column
    if (buffered(x)) begin : held
      logic [9:0] sample;

      always_ff @(posedge clk) begin
        if (tag[8].run && int'(tag[8].lane_run) == x / LANES) begin
          sample <= clipped[x % LANES];
        end
      end

      assign half_sample[x / 8][x % 8] = sample;
    end else begin : direct
      assign half_sample[x / 8][x % 8] = clipped[x % LANES];
    end
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      beat_sample[q] = tag[8].zero ? 10'd0 : half_sample[tag[8].half][q];
    end
  end

  // BEAT REGISTER
  logic        beat_valid;
  logic [95:0] beat_word;
  logic [5:0]  beat_index;
  logic [19:0] beat_context;

  assign beat_context = context_word(pass_context, tag[8].parity);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
    end else begin
      beat_valid <= tag[8].beat;
      if (tag[8].beat) begin
        beat_index <= beat_index == 6'd47 ? 6'd0 : beat_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag[8].beat) begin
      // {last, pass, beat, weight, samples}
      beat_word[95] <= beat_context[19];
      beat_word[94:93] <= beat_context[18:17];
      beat_word[92:87] <= beat_index;
      beat_word[86:80] <= beat_context[16:10];
      for (int q = 0; q < 8; q++) begin
        beat_word[10 * q +: 10] <= beat_sample[q];
      end
    end
  end

  // SKID FIFO
  logic [95:0] hyp_word;

  hyp_fifo #(
    .WIDTH(96),
    .DEPTH(FIFO_DEPTH)
  ) skid (
    .clk,
    .rst,
    .in_valid(beat_valid),
    .in_data(beat_word),
    .out_valid(hyp_valid),
    .out_ready(hyp_ready),
    .out_data(hyp_word)
  );

  assign hyp_last_pass = hyp_word[95];
  assign hyp_pass = hyp_word[94:93];
  assign hyp_beat = hyp_word[92:87];
  assign hyp_weight = hyp_word[86:80];
  assign hyp_data = hyp_word[79:0];

endmodule
