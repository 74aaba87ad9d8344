// Candidate ranking, reciprocal weights and chosen vectors of each block.
module select_weights (
  input  logic            clk,
  input  logic            rst,
  input  logic            bist_active,

  // BLOCK START
  input  logic            start,
  input  logic [7:0]      cand_valid,
  input  logic [207:0]    cand_mv,
  input  logic [15:0]     bias,
  input  logic [15:0]     pos,               // {by, bx}

  // COSTS
  input  logic [1:0]      cost_valid,
  input  logic [3:0]      cost_cand,
  input  logic [31:0]     cost,
  input  logic [1:0]      match_done,

  // BLEND JOBS
  output logic [1:0]      blend_valid,
  input  logic [1:0]      blend_ready,
  output logic [2:0]      blend_passes,
  output logic [5:0]      blend_count,
  output logic [207:0]    blend_mv,
  output logic [55:0]     blend_weight,

  // CHOSEN VECTORS
  output logic            chosen_valid,
  output logic [1:0]      chosen_ok,
  output logic [51:0]     chosen_mv,

  // TRAILER
  output logic            trailer_valid,
  input  logic            trailer_ready,
  output logic [79:0]     trailer,

  output logic            ready_for_start,

  // MEMORY BIST
  input  logic            bist_en,
  input  logic            vec_bist_ce,
  input  logic            vec_bist_we,
  input  logic [5:0]      vec_bist_addr,
  input  logic [27:0]     vec_bist_wdata,
  output logic [27:0]     vec_bist_rdata,
  output logic [27:0]     cost_bist_rdata
);

  localparam int READ_LATENCY = 1;       // sram_vec clock to data
  localparam int RECIPROCAL_STEPS = 13;  // radix 4 digits of 2**24 / d
  localparam int WEIGHT_STEPS = 6;       // weights of ranks 1 to 3 stay below 64

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    READ,
    RECIPROCAL,
    TOTAL,
    WEIGHT,
    FINISH,
    OFFER
  } phase_t;

  phase_t     phase;
  logic [3:0] step;

  // BLOCK REGISTERS
  logic [2:0]  tag;
  logic [7:0]  block_valid;
  logic [15:0] block_bias;
  logic [15:0] block_pos;
  logic [26:0] vector_queue [8];         // {valid, mv} in slot order
  logic [3:0]  vectors_left;
  logic [2:0]  vector_slot;

  always_ff @(posedge clk) begin
    if (start) begin
      block_valid <= cand_valid;
      block_bias <= bias;
      block_pos <= pos;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (start) begin
        vector_queue[slot] <= {cand_valid[slot], cand_mv[26 * slot +: 26]};
      end else if (slot < 7) begin
        vector_queue[slot] <= vector_queue[slot + 1];
      end
    end
  end

  // COST INPUTS
  // Each engine sends at most one cost every 18 rows, so one register per
  // engine holds a cost until the store port is free.
  logic [1:0]  pending;
  logic [2:0]  pending_slot [2];
  logic [15:0] pending_cost [2];
  logic [1:0]  done_seen;
  logic [7:0]  cost_seen;
  logic        write_cost;
  logic        write_engine;
  logic        costs_complete;

  assign write_engine = !pending[0];
  assign write_cost = (phase == COLLECT) && (pending != 2'b00);
  assign costs_complete = (phase == COLLECT) && (vectors_left == 4'd0) && (done_seen == 2'b11)
                          && (pending == 2'b00) && ((cost_seen & block_valid) == block_valid);

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (cost_valid[engine]) begin
        pending_slot[engine] <= {1'(engine), cost_cand[2 * engine +: 2]};
        pending_cost[engine] <= cost[16 * engine +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pending <= 2'b00;
      done_seen <= 2'b00;
      cost_seen <= 8'd0;
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        if (cost_valid[engine]) begin
          pending[engine] <= 1'b1;
        end else if (write_cost && write_engine == 1'(engine)) begin
          pending[engine] <= 1'b0;
        end
        if (match_done[engine]) begin
          done_seen[engine] <= 1'b1;
        end
      end
      if (write_cost) begin
        cost_seen[pending_slot[write_engine]] <= 1'b1;
      end
    end
  end

  // STORE PORTS
  logic        vector_ce;
  logic        vector_we;
  logic [5:0]  vector_addr;
  logic [27:0] vector_wdata;
  logic [27:0] vector_rdata;
  logic        cost_ce;
  logic        cost_we;
  logic [5:0]  cost_addr;
  logic [27:0] cost_wdata;
  logic [27:0] cost_rdata;
  logic        read_issue;
  logic [2:0]  read_slot;

  assign read_issue = costs_complete || (phase == READ && step < 4'd8);
  assign read_slot = costs_complete ? 3'd0 : step[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_ce <= 1'b0;
      cost_ce <= 1'b0;
      vectors_left <= 4'd0;
    end else begin
      vector_ce <= (vectors_left != 4'd0) || read_issue;
      cost_ce <= write_cost || read_issue;
      if (start) begin
        vectors_left <= 4'd8;
      end else if (vectors_left != 4'd0) begin
        vectors_left <= vectors_left - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      vector_slot <= 3'd0;
    end else if (vectors_left != 4'd0) begin
      vector_slot <= vector_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    vector_we <= (vectors_left != 4'd0);
    vector_addr <= (vectors_left != 4'd0) ? {tag, vector_slot} : {tag, read_slot};
    vector_wdata <= {vector_queue[0][26], 1'b0, vector_queue[0][25:0]};
    cost_we <= write_cost;
    cost_addr <= write_cost ? {tag, pending_slot[write_engine]} : {tag, read_slot};
    cost_wdata <= {11'd0, 1'b1, pending_cost[write_engine]};
  end

  sram_vec vector_store (
    .clk        (clk),
    .ce         (vector_ce),
    .we         (vector_we),
    .addr       (vector_addr),
    .wdata      (vector_wdata),
    .rdata      (vector_rdata),
    .bist_en    (bist_en),
    .bist_ce    (vec_bist_ce),
    .bist_we    (vec_bist_we),
    .bist_addr  (vec_bist_addr),
    .bist_wdata (vec_bist_wdata)
  );

  sram_vec cost_store (
    .clk        (clk),
    .ce         (cost_ce),
    .we         (cost_we),
    .addr       (cost_addr),
    .wdata      (cost_wdata),
    .rdata      (cost_rdata),
    .bist_en    (bist_en),
    .bist_ce    (vec_bist_ce),
    .bist_we    (vec_bist_we),
    .bist_addr  (vec_bist_addr),
    .bist_wdata (vec_bist_wdata)
  );

  assign vec_bist_rdata = vector_rdata;
  assign cost_bist_rdata = cost_rdata;

  // READ PIPELINE
  logic [READ_LATENCY:0]         read_marks;
  logic [2:0]                    read_slots [READ_LATENCY + 1];
  logic                          fetched;
  logic [2:0]                    fetched_slot;
  logic [26:0]                   fetched_vector;          // {valid, mv}
  logic [16:0]                   fetched_cost;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_marks <= '0;
      fetched <= 1'b0;
    end else begin
      read_marks <= {read_marks[READ_LATENCY - 1:0], read_issue};
      fetched <= read_marks[READ_LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    read_slots[0] <= read_slot;
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      read_slots[stage] <= read_slots[stage - 1];
    end
    fetched_slot <= read_slots[READ_LATENCY];
    fetched_vector <= {vector_rdata[27], vector_rdata[25:0]};
    fetched_cost <= cost_rdata[16:0];
  end

  // Bias is added here, so that ranking and division read d from the list.
  logic        entry_valid;
  logic [2:0]  entry_slot;
  logic [25:0] entry_mv;
  logic [15:0] entry_cost;
  logic [16:0] entry_d;
  logic        entry_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_ready <= 1'b0;
    end else begin
      entry_ready <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    entry_valid <= fetched_vector[26] && fetched_cost[16];
    entry_slot <= fetched_slot;
    entry_mv <= fetched_vector[25:0];
    entry_cost <= fetched_cost[15:0];
    entry_d <= {1'b0, fetched_cost[15:0]} + {1'b0, block_bias};
  end

  // RANKING
  // Slots arrive in ascending order, so an entry goes behind every listed
  // entry of equal cost, which gives ties to the lower slot.
  logic        list_valid [4];
  logic [2:0]  list_slot [4];
  logic [25:0] list_mv [4];
  logic [15:0] list_cost [4];
  logic [16:0] list_d [4];
  logic [18:0] list_d3 [4];
  logic [3:0]  behind;
  logic [18:0] entry_d3;

  assign entry_d3 = {2'b00, entry_d} + {1'b0, entry_d, 1'b0};

  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      behind[rank] = !list_valid[rank] || (list_cost[rank] > entry_cost);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == COLLECT) begin
      for (int rank = 0; rank < 4; rank++) begin
        list_valid[rank] <= 1'b0;
      end
    end else if (entry_ready && entry_valid) begin
      for (int rank = 0; rank < 4; rank++) begin
        logic [1:0] above;
        above = (rank == 0) ? 2'd0 : 2'(rank - 1);
        if (behind[rank] && (rank == 0 || !behind[above])) begin
          list_valid[rank] <= 1'b1;
          list_slot[rank] <= entry_slot;
          list_mv[rank] <= entry_mv;
          list_cost[rank] <= entry_cost;
          list_d[rank] <= entry_d;
          list_d3[rank] <= entry_d3;
        end else if (behind[rank]) begin
          list_valid[rank] <= list_valid[above];
          list_slot[rank] <= list_slot[above];
          list_mv[rank] <= list_mv[above];
          list_cost[rank] <= list_cost[above];
          list_d[rank] <= list_d[above];
          list_d3[rank] <= list_d3[above];
        end
      end
    end
  end

  // CHOSEN VECTOR PER REFERENCE
  logic        best_found [2];
  logic [15:0] best_cost [2];
  logic [25:0] best_mv [2];

  always_ff @(posedge clk) begin
    for (int reference = 0; reference < 2; reference++) begin
      if (phase == COLLECT) begin
        best_found[reference] <= 1'b0;
      end else if (entry_ready && entry_valid && entry_slot[2] == 1'(reference)) begin
        if (!best_found[reference] || entry_cost < best_cost[reference]) begin
          best_found[reference] <= 1'b1;
          best_cost[reference] <= entry_cost;
          best_mv[reference] <= entry_mv;
        end
      end
    end
  end

  // RECIPROCALS
  // Four dividers, one a rank, with one radix 4 digit a cycle
  logic [25:0] reciprocal_value [4];

  for (genvar rank = 0; rank < 4; rank++) begin : g_reciprocal
    reciprocal divider (
      .clk            (clk),
      .clear          (phase == READ),
      .advance        (phase == RECIPROCAL),
      .first          (step == 4'd0),
      .divisor        (list_d[rank]),
      .divisor_triple (list_d3[rank]),
      .quotient       (reciprocal_value[rank])
    );
  end

  // TOTAL
  logic [25:0] pair_sum [2];
  logic [26:0] total;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_sum[pair] <= (list_valid[2 * pair] ? reciprocal_value[2 * pair] : 26'd0)
                        + (list_valid[2 * pair + 1] ? reciprocal_value[2 * pair + 1] : 26'd0);
    end
    total <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
  end

  // WEIGHTS
  // Rank 0 is left out, because it takes what the other ranks leave of 64.
  logic [5:0] weight_quotient [1:3];

  for (genvar rank = 1; rank < 4; rank++) begin : g_weight
    weight_divider divider (
      .clk      (clk),
      .load     (phase == TOTAL),
      .advance  (phase == WEIGHT),
      .dividend (list_valid[rank] ? reciprocal_value[rank] : 26'd0),
      .total    (total),
      .weight   (weight_quotient[rank])
    );
  end

  // JOBS PER ENGINE
  logic [6:0]  weight [4];
  logic [1:0]  order [4];                // position of a rank among its engine's ranks
  logic [2:0]  engine_count [2];
  logic [25:0] job_mv [2][4];
  logic [6:0]  job_weight [2][4];

  always_comb begin
    weight[0] = 7'd64 - {1'b0, weight_quotient[1]} - {1'b0, weight_quotient[2]} - {1'b0, weight_quotient[3]};
    for (int rank = 1; rank < 4; rank++) begin
      weight[rank] = {1'b0, weight_quotient[rank]};
    end

    engine_count[0] = 3'd0;
    engine_count[1] = 3'd0;
    for (int rank = 0; rank < 4; rank++) begin
      order[rank] = engine_count[list_slot[rank][2]][1:0];
      if (list_valid[rank]) begin
        engine_count[list_slot[rank][2]] = engine_count[list_slot[rank][2]] + 3'd1;
      end
    end

    for (int engine = 0; engine < 2; engine++) begin
      for (int position = 0; position < 4; position++) begin
        job_mv[engine][position] = 26'd0;
        job_weight[engine][position] = 7'd0;
        for (int rank = 0; rank < 4; rank++) begin
          if (list_valid[rank] && list_slot[rank][2] == 1'(engine) && order[rank] == 2'(position)) begin
            job_mv[engine][position] = list_mv[rank];
            job_weight[engine][position] = weight[rank];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_valid <= 2'b00;
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= (phase == FINISH);
      if (phase == FINISH) begin
        blend_valid <= 2'b11;
      end else begin
        blend_valid <= blend_valid & ~blend_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == FINISH) begin
      blend_passes <= (engine_count[0] > engine_count[1]) ? engine_count[0] : engine_count[1];
      blend_count <= {engine_count[1], engine_count[0]};
      for (int engine = 0; engine < 2; engine++) begin
        for (int position = 0; position < 4; position++) begin
          blend_mv[104 * engine + 26 * position +: 26] <= job_mv[engine][position];
          blend_weight[28 * engine + 7 * position +: 7] <= job_weight[engine][position];
        end
      end
      for (int reference = 0; reference < 2; reference++) begin
        chosen_ok[reference] <= best_found[reference];
        chosen_mv[26 * reference +: 26] <= best_found[reference] ? best_mv[reference] : 26'd0;
      end
    end
  end

  // TRAILER QUEUE
  // Two entries let the next block start while this trailer waits behind
  // the drain of its samples.
  logic [79:0] trailer_new;
  logic        trailer_push;
  logic        trailer_pop;
  logic        second_valid;
  logic [79:0] second;

  always_comb begin
    trailer_new = 80'd0;
    trailer_new[15:0] = block_pos;
    for (int reference = 0; reference < 2; reference++) begin
      if (best_found[reference]) begin
        trailer_new[16 + 23 * reference] = 1'b1;
        trailer_new[17 + 23 * reference +: 11] = best_mv[reference][10:0];
        trailer_new[28 + 23 * reference +: 11] = best_mv[reference][23:13];
      end
    end
    trailer_new[77:62] = list_cost[0];
  end

  assign trailer_push = (phase == FINISH);
  assign trailer_pop = trailer_valid && trailer_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (!trailer_valid || trailer_pop) begin
        trailer_valid <= second_valid || trailer_push;
        second_valid <= second_valid && trailer_push;
      end else if (trailer_push) begin
        second_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!trailer_valid || trailer_pop) begin
      trailer <= second_valid ? second : trailer_new;
      if (second_valid) begin
        second <= trailer_new;
      end
    end else if (trailer_push) begin
      second <= trailer_new;
    end
  end

  // SEQUENCE
  logic [1:0] blend_left;

  assign blend_left = blend_valid & ~blend_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      step <= 4'd0;
      tag <= 3'd0;
    end else begin
      step <= step + 4'd1;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= COLLECT;
          end
        end
        COLLECT: begin
          if (costs_complete) begin
            phase <= READ;
            step <= 4'd1;
          end
        end
        READ: begin
          if (entry_ready && entry_slot == 3'd7) begin
            phase <= RECIPROCAL;
            step <= 4'd0;
          end
        end
        RECIPROCAL: begin
          if (step == 4'(RECIPROCAL_STEPS - 1)) begin
            phase <= TOTAL;
            step <= 4'd0;
          end
        end
        TOTAL: begin
          if (step == 4'd1) begin
            phase <= WEIGHT;
            step <= 4'd0;
          end
        end
        WEIGHT: begin
          if (step == 4'(WEIGHT_STEPS - 1)) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          phase <= OFFER;
        end
        default: begin
          if (blend_left == 2'b00) begin
            phase <= IDLE;
            tag <= tag + 3'd1;
          end
        end
      endcase
    end
  end

  assign ready_for_start = (phase == IDLE) && !second_valid && !rst && !bist_active;

endmodule
