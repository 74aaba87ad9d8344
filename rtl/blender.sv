// Weighted accumulation of both engines' hypothesis beats in the accumulator macros.
module blender (
  input  logic         clk,
  input  logic         rst,

  // HYPOTHESIS BEATS OF BOTH ENGINES
  input  logic [1:0]   hyp_valid,
  output logic [1:0]   hyp_ready,
  input  logic [159:0] hyp_data,
  input  logic [13:0]  hyp_weight,
  input  logic [11:0]  hyp_beat,
  input  logic [3:0]   hyp_pass,
  input  logic [1:0]   hyp_last_pass,

  // DRAIN PORT
  output logic         block_written,      // last write of a block has landed
  input  logic         drain_request,
  output logic         drain_grant,
  input  logic         drain_read_valid,
  input  logic [5:0]   drain_read_beat,
  input  logic         drain_read_buffer,
  input  logic         drain_done,         // last drain read of a buffer issued
  input  logic         drain_done_buffer,
  output logic         drain_data_valid,
  output logic [127:0] drain_data,         // word 2*beat in [63:0], word 2*beat+1 in [127:64]

  // MEMORY BIST
  input  logic         bist_en,
  input  logic         bist_ren,
  input  logic [5:0]   bist_raddr,
  input  logic         bist_wen,
  input  logic [5:0]   bist_waddr,
  input  logic [63:0]  bist_wdata,
  output logic [191:0] bist_rdata
);

  // WORD PLACEMENT
  // Beat b covers words 2b and 2b+1. Word a lives in macro a mod 3 at row a/3,
  // so the two words of a beat always sit in different macros.
  localparam int PLACE_BITS = 14;         // {row, macro} of word 2b+1, then of word 2b

  function automatic logic [64*PLACE_BITS-1:0] place_table();
    logic [64*PLACE_BITS-1:0] table_bits;
    table_bits = '0;
    for (int beat = 0; beat < 48; beat++) begin
      table_bits[beat*PLACE_BITS +: 2] = 2'((2 * beat) % 3);
      table_bits[beat*PLACE_BITS + 2 +: 5] = 5'((2 * beat) / 3);
      table_bits[beat*PLACE_BITS + 7 +: 2] = 2'((2 * beat + 1) % 3);
      table_bits[beat*PLACE_BITS + 9 +: 5] = 5'((2 * beat + 1) / 3);
    end
    return table_bits;
  endfunction

  localparam logic [64*PLACE_BITS-1:0] PLACE = place_table();

  function automatic logic [PLACE_BITS-1:0] place_of(input logic [5:0] beat);
    return PLACE[beat*PLACE_BITS +: PLACE_BITS];
  endfunction

  function automatic logic [3:0] macros_of(input logic [5:0] beat);
    return {PLACE[beat*PLACE_BITS + 7 +: 2], PLACE[beat*PLACE_BITS +: 2]};
  endfunction

  // INPUT SKID BUFFERS
  localparam int BEAT_BITS = 96;

  logic [1:0]           head_valid;
  logic [1:0]           spare_valid;
  logic [BEAT_BITS-1:0] head_beat_bits [2];
  logic [BEAT_BITS-1:0] spare_beat_bits [2];
  logic [BEAT_BITS-1:0] in_beat_bits [2];
  logic                 take;

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      in_beat_bits[engine] = {hyp_last_pass[engine],
                              hyp_pass[2*engine +: 2],
                              hyp_beat[6*engine +: 6],
                              hyp_weight[7*engine +: 7],
                              hyp_data[80*engine +: 80]};
    end
  end

  assign hyp_ready = ~spare_valid;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (rst) begin
        head_valid[engine] <= 1'b0;
        spare_valid[engine] <= 1'b0;
      end else if (!head_valid[engine] || take) begin
        if (spare_valid[engine]) begin
          head_valid[engine] <= 1'b1;
          spare_valid[engine] <= 1'b0;
        end else begin
          head_valid[engine] <= hyp_valid[engine];
        end
      end else if (hyp_valid[engine] && !spare_valid[engine]) begin
        spare_valid[engine] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (!head_valid[engine] || take) begin
        if (spare_valid[engine]) begin
          head_beat_bits[engine] <= spare_beat_bits[engine];
        end else begin
          head_beat_bits[engine] <= in_beat_bits[engine];
        end
      end
      if (!spare_valid[engine]) begin
        spare_beat_bits[engine] <= in_beat_bits[engine];
      end
    end
  end

  // JOIN OF BOTH ENGINES
  logic [79:0] head_samples [2];
  logic [6:0]  head_weight [2];
  logic [5:0]  head_beat;
  logic [1:0]  head_pass;
  logic        head_last_pass;
  logic        both_valid;
  logic        first_beat;
  logic        final_beat;
  logic        parity;                     // buffer of the block being blended
  logic [1:0]  buffer_busy;                // written and not yet drained
  logic        request_seen;
  logic        done_seen;
  logic        done_buffer_seen;
  logic        blend_read;

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      head_samples[engine] = head_beat_bits[engine][79:0];
      head_weight[engine] = head_beat_bits[engine][86:80];
    end
  end

  assign head_beat = head_beat_bits[0][92:87];
  assign head_pass = head_beat_bits[0][94:93];
  assign head_last_pass = head_beat_bits[0][95];
  assign both_valid = head_valid[0] && head_valid[1];
  assign first_beat = head_pass == 2'd0 && head_beat == 6'd0;
  assign final_beat = head_last_pass && head_beat == 6'd47;

  // Later passes read the accumulators, so they hold off while the drain
  // owns the read ports. The first beat of a block waits for its buffer.
  always_comb begin
    if (head_pass != 2'd0) begin
      take = both_valid && !request_seen;
    end else if (head_beat == 6'd0) begin
      take = both_valid && !buffer_busy[parity];
    end else begin
      take = both_valid;
    end
  end

  assign blend_read = take && head_pass != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst && both_valid) begin
      assert (head_beat_bits[0][95:87] == head_beat_bits[1][95:87]);
    end
  end

  // DRAIN HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      drain_grant <= 1'b0;
      done_seen <= 1'b0;
      done_buffer_seen <= 1'b0;
    end else begin
      request_seen <= drain_request;
      drain_grant <= request_seen;
      done_seen <= drain_done;
      done_buffer_seen <= drain_done_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      buffer_busy <= 2'b00;
    end else begin
      if (take && final_beat) begin
        parity <= !parity;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (take && first_beat && parity == 1'(buffer)) begin
          buffer_busy[buffer] <= 1'b1;
        end else if (done_seen && done_buffer_seen == 1'(buffer)) begin
          buffer_busy[buffer] <= 1'b0;
        end
      end
    end
  end

  // READ ADDRESS REGISTERS
  logic [5:0]            read_beat;
  logic                  read_buffer;
  logic [PLACE_BITS-1:0] read_place;
  logic [2:0]            read_enable;
  logic [5:0]            read_address [3];

  assign read_beat = blend_read ? head_beat : drain_read_beat;
  assign read_buffer = blend_read ? parity : drain_read_buffer;
  assign read_place = place_of(read_beat);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(blend_read && drain_read_valid));
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (rst) begin
        read_enable[macro] <= 1'b0;
      end else begin
        read_enable[macro] <= (blend_read || drain_read_valid)
                              && (read_place[1:0] == 2'(macro) || read_place[8:7] == 2'(macro));
      end
      if (read_place[1:0] == 2'(macro)) begin
        read_address[macro] <= {read_buffer, read_place[6:2]};
      end else begin
        read_address[macro] <= {read_buffer, read_place[13:9]};
      end
    end
  end

  // READ PIPELINE
  logic        read_any_a;
  logic        read_any_b;
  logic        read_drain_a;
  logic        read_drain_b;
  logic        read_drain_c;
  logic [5:0]  read_beat_a;
  logic [5:0]  read_beat_b;
  logic [5:0]  read_beat_c;
  logic [63:0] macro_rdata [3];
  logic [63:0] rdata_q [3];
  logic [1:0]  drain_first_macro;
  logic [1:0]  drain_second_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_any_a <= 1'b0;
      read_any_b <= 1'b0;
      read_drain_a <= 1'b0;
      read_drain_b <= 1'b0;
      read_drain_c <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      read_any_a <= blend_read || drain_read_valid;
      read_any_b <= read_any_a;
      read_drain_a <= drain_read_valid;
      read_drain_b <= read_drain_a;
      read_drain_c <= read_drain_b;
      drain_data_valid <= read_drain_c;
    end
  end

  always_ff @(posedge clk) begin
    read_beat_a <= read_beat;
    read_beat_b <= read_beat_a;
    read_beat_c <= read_beat_b;
  end

  always_ff @(posedge clk) begin
    if (read_any_b) begin
      for (int macro = 0; macro < 3; macro++) begin
        rdata_q[macro] <= macro_rdata[macro];
      end
    end
  end

  assign {drain_second_macro, drain_first_macro} = macros_of(read_beat_c);

  always_ff @(posedge clk) begin
    if (read_drain_c) begin
      drain_data <= {rdata_q[drain_second_macro], rdata_q[drain_first_macro]};
    end
  end

  // MULTIPLY, FIRST HALF
  // The 7-bit weight (0 to 64) is split at bit 4 so that each stage holds
  // about half of a 10x6 multiply.
  logic        valid_a;
  logic        pass_zero_a;
  logic        final_a;
  logic        buffer_a;
  logic [5:0]  beat_a;
  logic [13:0] low_product_a [2][8];
  logic [12:0] high_product_a [2][8];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
      final_a <= 1'b0;
    end else begin
      valid_a <= take;
      final_a <= take && final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pass_zero_a <= head_pass == 2'd0;
      buffer_a <= parity;
      beat_a <= head_beat;
      for (int engine = 0; engine < 2; engine++) begin
        for (int sample = 0; sample < 8; sample++) begin
          low_product_a[engine][sample] <= head_samples[engine][10*sample +: 10] * head_weight[engine][3:0];
          high_product_a[engine][sample] <= head_samples[engine][10*sample +: 10] * head_weight[engine][6:4];
        end
      end
    end
  end

  // MULTIPLY, SECOND HALF
  logic        valid_b;
  logic        pass_zero_b;
  logic        final_b;
  logic        buffer_b;
  logic [5:0]  beat_b;
  logic [15:0] product_b [2][8];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_b <= 1'b0;
      final_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
      final_b <= final_a;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_a) begin
      pass_zero_b <= pass_zero_a;
      buffer_b <= buffer_a;
      beat_b <= beat_a;
      for (int engine = 0; engine < 2; engine++) begin
        for (int sample = 0; sample < 8; sample++) begin
          product_b[engine][sample] <= 16'(low_product_a[engine][sample])
                                       + 16'({high_product_a[engine][sample], 4'b0000});
        end
      end
    end
  end

  // SUM OF BOTH ENGINES
  logic        valid_c;
  logic        pass_zero_c;
  logic        final_c;
  logic        buffer_c;
  logic [5:0]  beat_c;
  logic [15:0] sum_c [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c <= 1'b0;
      final_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
      final_c <= final_b;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_b) begin
      pass_zero_c <= pass_zero_b;
      buffer_c <= buffer_b;
      beat_c <= beat_b;
      for (int sample = 0; sample < 8; sample++) begin
        sum_c[sample] <= product_b[0][sample] + product_b[1][sample];
      end
    end
  end

  // ACCUMULATE AND WRITE
  logic [PLACE_BITS-1:0] write_place;
  logic [63:0]           old_word [2];
  logic [63:0]           new_word [2];
  logic [2:0]            write_enable;
  logic [5:0]            write_address [3];
  logic [63:0]           write_data [3];
  logic                  final_write;

  assign write_place = place_of(beat_c);

  always_comb begin
    old_word[0] = rdata_q[write_place[1:0]];
    old_word[1] = rdata_q[write_place[8:7]];
    for (int word = 0; word < 2; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pass_zero_c) begin
          new_word[word][16*lane +: 16] = sum_c[4*word + lane];
        end else begin
          new_word[word][16*lane +: 16] = old_word[word][16*lane +: 16] + sum_c[4*word + lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (rst) begin
        write_enable[macro] <= 1'b0;
      end else begin
        write_enable[macro] <= valid_c
                               && (write_place[1:0] == 2'(macro) || write_place[8:7] == 2'(macro));
      end
      if (write_place[1:0] == 2'(macro)) begin
        write_address[macro] <= {buffer_c, write_place[6:2]};
        write_data[macro] <= new_word[0];
      end else begin
        write_address[macro] <= {buffer_c, write_place[13:9]};
        write_data[macro] <= new_word[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_write <= 1'b0;
      block_written <= 1'b0;
    end else begin
      final_write <= final_c;
      block_written <= final_write;
    end
  end

  // ACCUMULATOR MACROS
  for (genvar macro = 0; macro < 3; macro++) begin : accumulator
    sram_acc memory (
      .clk        (clk),
      .ren        (read_enable[macro]),
      .raddr      (read_address[macro]),
      .rdata      (macro_rdata[macro]),
      .wen        (write_enable[macro]),
      .waddr      (write_address[macro]),
      .wdata      (write_data[macro]),
      .bist_en    (bist_en),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata)
    );

    assign bist_rdata[64*macro +: 64] = macro_rdata[macro];
  end

endmodule
