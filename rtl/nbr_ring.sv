// Neighbor ring receiver with one filling and one held ring buffer.
module nbr_ring (
  input  logic          clk,
  input  logic          rst,
  input  logic          bist_active,

  // NEIGHBOR RING STREAM
  input  logic          nbr_valid,
  output logic          nbr_ready,
  input  logic          nbr_last,
  input  logic [79:0]   nbr_data,

  // BLOCK SIDE
  output logic          ring_avail,
  input  logic          take,
  input  logic [15:0]   take_pos,        // {by, bx}
  output logic          ring_error_pulse,
  output logic [639:0]  ring_samples,
  input  logic          release_ring,

  // STATUS
  output logic          sync_wait,
  output logic          holding
);

  localparam int RING_BEATS = 9;

  // INPUT REGISTER
  logic         ready_q;
  logic         accept;
  logic         in_valid;
  logic         in_last;
  logic [79:0]  in_data;

  assign accept = nbr_valid && nbr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_last <= nbr_last;
      in_data <= nbr_data;
    end
  end

  // FRAME STATE
  logic [3:0]   beat_count;              // saturates above the last ring beat
  logic         frame_drop;              // current frame is discarded
  logic         fill_full;
  logic         held_busy;
  logic [15:0]  fill_pos;
  logic [9:0]   fill_samples [64];
  logic [639:0] held_samples;

  logic         header_beat;
  logic         header_keep;
  logic         drop_now;
  logic         frame_good;
  logic         frame_bad;
  logic         fill_full_next;
  logic         held_busy_next;

  assign header_beat = in_valid && (beat_count == 4'd0);
  assign header_keep = !sync_wait || in_data[16];
  assign drop_now = (beat_count == 4'd0) ? !header_keep : frame_drop;
  assign frame_good = in_valid && in_last && !drop_now && (beat_count == 4'(RING_BEATS - 1));
  assign frame_bad = in_valid && in_last && !drop_now && (beat_count != 4'(RING_BEATS - 1));

  always_comb begin
    fill_full_next = fill_full;
    if (take) begin
      fill_full_next = 1'b0;
    end
    if (frame_good) begin
      fill_full_next = 1'b1;
    end
  end

  always_comb begin
    held_busy_next = held_busy;
    if (release_ring) begin
      held_busy_next = 1'b0;
    end
    if (take) begin
      held_busy_next = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      beat_count <= 4'd0;
      frame_drop <= 1'b0;
      fill_full <= 1'b0;
      held_busy <= 1'b0;
      sync_wait <= 1'b1;
      ring_avail <= 1'b0;
      holding <= 1'b0;
    end else begin
      fill_full <= fill_full_next;
      held_busy <= held_busy_next;
      ring_avail <= fill_full_next && !held_busy_next;

      // The ready drops for two cycles after a last beat, so that the next
      // header cannot land on a ring that is about to be marked full.
      ready_q <= !fill_full_next && !(accept && nbr_last) && !(in_valid && in_last);

      if (in_valid) begin
        if (in_last) begin
          beat_count <= 4'd0;
        end else if (beat_count != 4'd15) begin
          beat_count <= beat_count + 4'd1;
        end
        frame_drop <= drop_now;
      end

      if (header_beat && in_data[16]) begin
        sync_wait <= 1'b0;
      end

      holding <= fill_full_next || accept || (in_valid && !in_last && !drop_now) || (beat_count != 4'd0 && !frame_drop);
    end
  end

  // A short or long ring is dropped and flagged like a header mismatch. The
  // pulse takes no core reset, so that a ring whose last beat is taken on
  // the edge where a core reset starts to act still sets RING_ERROR; in_valid
  // and take are cleared by that reset, so the pulse ends one cycle later.
  always_ff @(posedge clk) begin
    ring_error_pulse <= frame_bad || (take && (fill_pos != take_pos));
  end

  // FILL BUFFER
  always_ff @(posedge clk) begin
    if (header_beat) begin
      fill_pos <= in_data[15:0];
    end
  end

  for (genvar beat = 1; beat < RING_BEATS; beat++) begin : g_fill
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (in_valid && beat_count == 4'(beat)) begin
          fill_samples[8 * (beat - 1) + lane] <= in_data[10 * lane +: 10];
        end
      end
    end
  end

  // HELD BUFFER
  always_ff @(posedge clk) begin
    if (take) begin
      for (int index = 0; index < 64; index++) begin
        held_samples[10 * index +: 10] <= fill_samples[index];
      end
    end
  end

  assign ring_samples = held_samples;
  assign nbr_ready = ready_q && !rst && !bist_active;

endmodule
