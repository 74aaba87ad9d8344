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
  // Stage 8 of tag_run only feeds the row buffer, which is empty with eight lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:1] tag_run;          // filter run
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:1] tag_zero;         // beat of a pass without hypothesis
  logic [8:1] tag_beat;         // the run or zero token completes a beat
  logic [8:1] tag_half;
  logic [5:1] tag_chroma;
  logic [8:1] tag_parity;
  logic [1:0] tag_lane_run [1:8];
  logic [3:1] ring_valid;
  logic [3:1] ring_done;
  logic [3:1] ring_row_end;
  logic [1:0] ring_cand [1:3];
  logic [4:0] ring_index [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_run <= '0;
      tag_zero <= '0;
      tag_beat <= '0;
      ring_valid <= '0;
      ring_done <= '0;
    end else begin
      tag_run <= {tag_run[7:1], token_fire && token_run};
      tag_zero <= {tag_zero[7:1], token_fire && token_zero};
      tag_beat <= {tag_beat[7:1], token_fire && token_beat};
      ring_valid <= {ring_valid[2:1], token_fire && token_ring};
      ring_done <= {ring_done[2:1], token_fire && token_done};
    end
  end

  always_ff @(posedge clk) begin
    tag_half <= {tag_half[7:1], token_half};
    tag_chroma <= {tag_chroma[4:1], token_chroma};
    tag_parity <= {tag_parity[7:1], token_parity};
    ring_row_end <= {ring_row_end[2:1], token_row_end};
    tag_lane_run[1] <= token_lane_run;
    ring_cand[1] <= token_cand;
    ring_index[1] <= token_index;
    for (int s = 2; s <= 8; s++) begin
      tag_lane_run[s] <= tag_lane_run[s - 1];
    end
    for (int s = 2; s <= 3; s++) begin
      ring_cand[s] <= ring_cand[s - 1];
      ring_index[s] <= ring_index[s - 1];
    end
  end

  // PASS CONTEXT FIELDS
  // {last, pass[1:0], weight[6:0], chroma y[2:0], chroma x[2:0], luma y[1:0], luma x[1:0]} per parity
  function automatic logic [2:0] filter_phase(input logic [39:0] context_pair, input logic select_parity,
                                              input logic is_chroma, input logic vertical);
    logic [9:0] word;
    word = context_pair[20 * select_parity +: 10];
    if (is_chroma) begin
      return vertical ? word[9:7] : word[6:4];
    end
    return vertical ? {1'b0, word[3:2]} : {1'b0, word[1:0]};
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
      ring_row_valid <= ring_valid[3] && ring_row_end[3];
      match_done <= ring_done[3];
    end
  end

  always_ff @(posedge clk) begin
    if (ring_valid[3]) begin
      ring_row_cand <= ring_cand[3];
      ring_row_index <= ring_index[3];
    end
  end

  // HORIZONTAL SELECTS
  // Each pair of lanes gets its own copy of the select register to hold the fanout of every
  // select bit near 24 loads. The keep attribute stops synthesis from merging the copies.
  localparam int COPIES = (LANES + 1) / 2;

  logic [97:0] horizontal_decode;
  logic [COPIES-1:0][97:0] horizontal_select;

  filter_coefficients #(
    .XW(11),
    .SW(18),
    .ROUND(2)
  ) horizontal_coefficients (
    .chroma(tag_chroma[3]),
    .phase(filter_phase(pass_context, tag_parity[3], tag_chroma[3], 1'b0)),
    .select(horizontal_decode)
  );

  for (genvar g = 0; g < COPIES; g++) begin : horizontal_copy
    (* keep *) always_ff @(posedge clk) begin
      if (tag_run[3]) begin
        horizontal_select[g] <= horizontal_decode;
      end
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
      .SW(18)
    ) lane (
      .clk,
      .taps,
      .select(horizontal_select[i / 2]),
      .load_terms(tag_run[4]),
      .load_sum(tag_run[5]),
      .sum(horizontal_sum[i])
    );
  end

  // VERTICAL SELECTS
  logic [102:0] vertical_decode;
  logic [COPIES-1:0][102:0] vertical_select;

  filter_coefficients #(
    .XW(16),
    .SW(23),
    .ROUND(512)
  ) vertical_coefficients (
    .chroma(tag_chroma[5]),
    .phase(filter_phase(pass_context, tag_parity[5], tag_chroma[5], 1'b1)),
    .select(vertical_decode)
  );

  for (genvar g = 0; g < COPIES; g++) begin : vertical_copy
    (* keep *) always_ff @(posedge clk) begin
      if (tag_run[5]) begin
        vertical_select[g] <= vertical_decode;
      end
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

  // Column enables and lane column selects are decoded a stage early, since each drives a whole
  // window column or a lane of tap muxes.
  logic [15:0] column_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_load <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        column_load[c] <= tag_run[5] && int'(tag_lane_run[5]) == c / LANES && (!tag_chroma[5] || c < 8);
      end
    end
  end

  for (genvar c = 0; c < 16; c++) begin : column
    always_ff @(posedge clk) begin
      if (column_load[c]) begin
        for (int d = 0; d < 7; d++) begin
          column_window[c][d] <= column_window[c][d + 1];
        end
        column_window[c][7] <= newest[c % LANES];
      end
    end
  end

  // VERTICAL LANES
  localparam int RUNS = (16 + LANES - 1) / LANES;

  logic [22:0] vertical_sum [LANES];

  for (genvar i = 0; i < LANES; i++) begin : vertical
    logic [8*16-1:0] taps;

    // Each tap and run has its own select flop, so one flop drives only the 16 bits of its tap.
    // The keep attribute stops synthesis from merging the copies.
    for (genvar t = 0; t < 8; t++) begin : tap
      logic [16*(RUNS+1)-1:0] merged;

      if (t == 5 || t == 7) begin : newest_tap
        logic newest_select;

        (* keep *) always_ff @(posedge clk) begin
          newest_select <= t == 5 ? tag_chroma[5] : !tag_chroma[5];
        end

        assign merged[15:0] = newest_select ? newest[i] : 16'd0;
      end else begin : window_tap
        assign merged[15:0] = 16'd0;
      end

      for (genvar r = 0; r < RUNS; r++) begin : run
        logic [15:0] luma_value;
        logic [15:0] chroma_value;

        if (r * LANES + i < 16 && t < 7) begin : luma_tap
          logic luma_select;

          (* keep *) always_ff @(posedge clk) begin
            luma_select <= !tag_chroma[5] && int'(tag_lane_run[5]) == r;
          end

          assign luma_value = luma_select ? column_window[r * LANES + i][t + 1] : 16'd0;
        end else begin : no_luma_tap
          assign luma_value = 16'd0;
        end

        if (r * LANES + i < 8 && t >= 2 && t < 5) begin : chroma_tap
          logic chroma_select;

          (* keep *) always_ff @(posedge clk) begin
            chroma_select <= tag_chroma[5] && int'(tag_lane_run[5]) == r;
          end

          assign chroma_value = chroma_select ? column_window[r * LANES + i][t + 3] : 16'd0;
        end else begin : no_chroma_tap
          assign chroma_value = 16'd0;
        end

        assign merged[16 * (r + 1) +: 16] = merged[16 * r +: 16] | luma_value | chroma_value;
      end

      assign taps[16 * t +: 16] = merged[16 * RUNS +: 16];
    end

    filter_lane #(
      .XW(16),
      .SW(23)
    ) lane (
      .clk,
      .taps,
      .select(vertical_select[i / 2]),
      .load_terms(tag_run[6]),
      .load_sum(tag_run[7]),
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
        if (tag_run[8] && int'(tag_lane_run[8]) == x / LANES) begin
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
      beat_sample[q] = tag_zero[8] ? 10'd0 : half_sample[tag_half[8]][q];
    end
  end

  // BEAT REGISTER
  logic        beat_valid;
  logic [95:0] beat_word;
  logic [5:0]  beat_index;
  logic [9:0]  beat_context;

  assign beat_context = pass_context[20 * tag_parity[8] + 10 +: 10];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
    end else begin
      beat_valid <= tag_beat[8];
      if (tag_beat[8]) begin
        beat_index <= beat_index == 6'd47 ? 6'd0 : beat_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_beat[8]) begin
      // {last, pass, beat, weight, samples}
      beat_word[95] <= beat_context[9];
      beat_word[94:93] <= beat_context[8:7];
      beat_word[92:87] <= beat_index;
      beat_word[86:80] <= beat_context[6:0];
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
