// Drain of finished accumulator buffers to the concealed output port.
module out_stage (
  input  logic         clk,
  input  logic         rst,

  // BLENDER DRAIN PORT
  input  logic         block_written,
  output logic         drain_request,
  input  logic         drain_grant,
  output logic         drain_read_valid,
  output logic [5:0]   drain_read_beat,
  output logic         drain_read_buffer,
  output logic         drain_done,
  output logic         drain_done_buffer,
  input  logic         drain_data_valid,
  input  logic [127:0] drain_data,

  // TRAILER
  input  logic         trailer_valid,
  output logic         trailer_ready,
  input  logic [79:0]  trailer,

  // CONCEALED OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [79:0]  out_data,
  output logic         block_sent          // trailer beat transferred
);

  localparam int DEPTH = 4;

  // SINK REGISTERS
  logic         written_seen;
  logic         grant_seen;
  logic         data_seen;
  logic [127:0] data_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_seen <= 1'b0;
      grant_seen <= 1'b0;
      data_seen <= 1'b0;
    end else begin
      written_seen <= block_written;
      grant_seen <= drain_grant;
      data_seen <= drain_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_data_valid) begin
      data_bits <= drain_data;
    end
  end

  // ROUND AND CLIP
  logic [79:0] rounded;
  logic [10:0] rounded_sample [8];

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      rounded_sample[sample] = {1'b0, data_bits[16*sample+6 +: 10]} + 11'(data_bits[16*sample+5]);
      if (rounded_sample[sample][10]) begin
        rounded[10*sample +: 10] = 10'd1023;
      end else begin
        rounded[10*sample +: 10] = rounded_sample[sample][9:0];
      end
    end
  end

  // TRAILER QUEUE
  logic [79:0] trailer_entry [2];
  logic [1:0]  trailer_count;
  logic        trailer_head;
  logic        trailer_pop;
  logic        trailer_push;

  assign trailer_ready = trailer_count != 2'd2;
  assign trailer_push = trailer_valid && trailer_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_count <= 2'd0;
      trailer_head <= 1'b0;
    end else begin
      trailer_count <= trailer_count + 2'(trailer_push) - 2'(trailer_pop);
      if (trailer_pop) begin
        trailer_head <= !trailer_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trailer_push) begin
      trailer_entry[trailer_head ^ (trailer_count != 2'd0)] <= trailer;
    end
  end

  // BEAT FIFO
  logic [80:0] fifo_entry [DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic [80:0] fifo_in;
  logic        fifo_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= fifo_in;
    end
  end

  // DRAIN SEQUENCER
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    READ,
    FINISH
  } drain_state_t;

  drain_state_t state;
  logic [1:0]   pending;                   // blocks written and not yet drained
  logic [5:0]   next_beat;
  logic [5:0]   pushed;                    // sample beats in the FIFO for this block
  logic [2:0]   in_flight;                 // reads not yet back
  logic         buffer;
  logic         issue;
  logic         send_trailer;

  assign issue = state == READ && grant_seen && in_flight + fifo_count < 3'(DEPTH);
  assign send_trailer = state == FINISH && pushed == 6'd48 && trailer_count != 2'd0 && fifo_count < 3'(DEPTH);
  assign trailer_pop = send_trailer;
  assign fifo_push = data_seen || send_trailer;
  assign fifo_in = send_trailer ? {1'b1, trailer_entry[trailer_head]} : {1'b0, rounded};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pending <= 2'd0;
      next_beat <= 6'd0;
      pushed <= 6'd0;
      in_flight <= 3'd0;
      buffer <= 1'b0;
      drain_request <= 1'b0;
      drain_read_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_read_valid <= issue;
      drain_done <= 1'b0;
      in_flight <= in_flight + 3'(issue) - 3'(data_seen);
      if (data_seen) begin
        pushed <= pushed + 6'd1;
      end

      pending <= pending + 2'(written_seen) - 2'(state == IDLE && pending != 2'd0 && !grant_seen);

      case (state)
        IDLE: begin
          if (pending != 2'd0 && !grant_seen) begin
            drain_request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (grant_seen) begin
            state <= READ;
          end
        end
        READ: begin
          if (issue) begin
            next_beat <= next_beat + 6'd1;
            if (next_beat == 6'd47) begin
              next_beat <= 6'd0;
              drain_request <= 1'b0;
              drain_done <= 1'b1;
              buffer <= !buffer;
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (send_trailer) begin
            pushed <= 6'd0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      drain_read_beat <= next_beat;
      drain_read_buffer <= buffer;
      drain_done_buffer <= buffer;
    end
  end

  // OUTPUT SKID BUFFER
  logic        spare_valid;
  logic [80:0] spare_beat;
  logic        advance;

  assign fifo_pop = fifo_count != 3'd0 && !spare_valid;
  assign advance = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      block_sent <= 1'b0;
    end else begin
      block_sent <= out_valid && out_ready && out_last;
      if (advance) begin
        out_valid <= spare_valid || fifo_pop;
        spare_valid <= 1'b0;
      end else if (fifo_pop) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // out_last is reset and cleared with out_valid, so that it is never unknown
  // or high without a beat. out_data carries no reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (advance) begin
      if (spare_valid) begin
        out_last <= spare_beat[80];
      end else begin
        out_last <= fifo_pop && fifo_entry[fifo_read][80];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (spare_valid) begin
        out_data <= spare_beat[79:0];
      end else begin
        out_data <= fifo_entry[fifo_read][79:0];
      end
    end
    if (!spare_valid) begin
      spare_beat <= fifo_entry[fifo_read];
    end
  end

endmodule
