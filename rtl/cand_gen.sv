// Candidate generator that turns descriptors into block jobs of eight clamped, pruned vectors.
module cand_gen (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_active,

  // DESCRIPTORS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  desc_data,          // bits [61:60] are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         force_new_run,

  // CHOSEN VECTORS OF THE PREVIOUS BLOCK
  input  logic         chosen_valid,
  input  logic [1:0]   chosen_ok,
  input  logic [51:0]  chosen_mv,

  // BLOCK JOB
  output logic         job_valid,
  input  logic         job_ready,
  output logic [7:0]   job_bx,
  output logic [7:0]   job_by,
  output logic [3:0]   job_sides,
  output logic         job_new_run,
  output logic [7:0]   job_cand_valid,
  output logic [207:0] job_cand_mv,

  // STATUS
  output logic         desc_error_pulse,
  output logic         sync_wait,
  output logic         holding
);

  localparam logic signed [12:0] X_MIN = -13'sd52;
  localparam logic signed [12:0] X_MAX = 13'sd51;
  localparam logic signed [12:0] Y_MIN = -13'sd84;
  localparam logic signed [12:0] Y_MAX = 13'sd83;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_CHOSEN,
    COMPARE,
    MEDIAN,
    CLAMP,
    PRUNE,
    HOLD
  } work_state_t;

  work_state_t state;

  // INTAKE STATE
  logic [1:0]  beat_count;                 // expected beat number of the frame being assembled
  logic        discarding;                 // dropping beats up to and including desc_last
  logic        assembly_full;              // four well-formed beats wait for the work registers
  logic [57:0] beat0;
  logic [59:0] beat1;
  logic [59:0] beat2;
  logic [59:0] beat3;
  logic        force_flag;                 // next descriptor is a new run

  logic        beat_taken;
  logic        beat_load;
  logic        move;
  logic [1:0]  beat_number;
  logic        restart_bit;
  logic [1:0]  beat_count_next;
  logic        discarding_next;
  logic        full_next;
  logic        sync_next;
  logic        error_next;
  logic        work_busy_next;

  assign beat_number = desc_data[63:62];
  assign restart_bit = desc_data[53];
  assign move = assembly_full && (state == IDLE);
  assign desc_ready = !rst && !bist_active && (!assembly_full || state == IDLE);
  assign beat_taken = desc_valid && desc_ready;

  // FRAMING
  always_comb begin
    beat_count_next = beat_count;
    discarding_next = discarding;
    full_next = assembly_full && !move;
    sync_next = sync_wait;
    error_next = 1'b0;
    if (beat_taken) begin
      if (discarding) begin
        discarding_next = !desc_last;
      end else if (sync_wait && beat_count == 2'd0 && beat_number != 2'd0) begin
        beat_count_next = 2'd0;
      end else if (sync_wait && beat_count == 2'd0 && !restart_bit) begin
        discarding_next = !desc_last;
      end else if (beat_number != beat_count || desc_last != (beat_count == 2'd3)) begin
        error_next = 1'b1;
        discarding_next = !desc_last;
        beat_count_next = 2'd0;
      end else if (beat_count == 2'd3) begin
        beat_count_next = 2'd0;
        full_next = 1'b1;
        sync_next = 1'b0;
      end else begin
        beat_count_next = beat_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 2'd0;
      discarding <= 1'b0;
      assembly_full <= 1'b0;
      sync_wait <= 1'b1;
      desc_error_pulse <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      discarding <= discarding_next;
      assembly_full <= full_next;
      sync_wait <= sync_next;
      desc_error_pulse <= error_next;
    end
  end

  // The expected beat register loads every cycle, without desc_valid, to keep the 340 ps input off its enable tree.
  // A register is loaded for the last time by its own beat, and a malformed frame never sets assembly_full.
  assign beat_load = !discarding && (!assembly_full || state == IDLE);

  always_ff @(posedge clk) begin
    if (beat_load) begin
      case (beat_count)
        2'd0: beat0 <= desc_data[57:0];
        2'd1: beat1 <= desc_data[59:0];
        2'd2: beat2 <= desc_data[59:0];
        default: beat3 <= desc_data[59:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      force_flag <= 1'b1;
    end else if (force_new_run) begin
      force_flag <= 1'b1;
    end else if (move) begin
      force_flag <= 1'b0;
    end
  end

  // CHOSEN VECTOR TRACKING
  logic [3:0]  chosen_pending;             // taken jobs whose chosen vectors have not arrived
  logic [1:0]  previous_ok;
  logic [51:0] previous_mv;
  logic        job_taken;
  logic        chosen_counted;

  assign job_taken = job_valid && job_ready;
  assign chosen_counted = chosen_valid && chosen_pending != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_pending <= 4'd0;
    end else if (job_taken && !chosen_counted) begin
      chosen_pending <= chosen_pending + 4'd1;
    end else if (!job_taken && chosen_counted) begin
      chosen_pending <= chosen_pending - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      previous_ok <= chosen_ok;
      previous_mv <= chosen_mv;
    end
  end

  // WORK REGISTERS
  // Slot 4r+k holds k=0 topright then median, k=1 col, k=2 left, k=3 top of reference r.
  logic [25:0] slot_mv [8];
  logic [7:0]  slot_valid;
  logic [7:0]  work_bx;
  logic [7:0]  work_by;
  logic [3:0]  work_sides;
  logic        work_new_run;
  logic [2:0]  less [2][2];                // per reference and component: {left<topright, top<topright, left<top}

  // MEDIAN SELECT
  wire [12:0] median [2][2];

  for (genvar r = 0; r < 2; r++) begin : median_reference
    for (genvar c = 0; c < 2; c++) begin : median_component
      assign median[r][c] = (less[r][c][0] == less[r][c][1]) ? slot_mv[4*r+3][13*c +: 13]
                          : (less[r][c][2] == less[r][c][0]) ? slot_mv[4*r][13*c +: 13]
                          : slot_mv[4*r+2][13*c +: 13];
    end
  end

  // CLAMP
  wire [25:0] clamped [8];

  for (genvar s = 0; s < 8; s++) begin : clamp_slot
    wire signed [12:0] x = slot_mv[s][12:0];
    wire signed [12:0] y = slot_mv[s][25:13];

    assign clamped[s][12:0] = (x < X_MIN) ? X_MIN : (x > X_MAX) ? X_MAX : x;
    assign clamped[s][25:13] = (y < Y_MIN) ? Y_MIN : (y > Y_MAX) ? Y_MAX : y;
  end

  // PRUNE
  // Valid bits before pruning are used. Equality is transitive, so a slot equal to a pruned slot is also equal to the valid slot that pruned it.
  wire [7:0] pruned_valid;

  for (genvar r = 0; r < 2; r++) begin : prune_reference
    for (genvar k = 0; k < 4; k++) begin : prune_slot
      wire [3:0] lower_match;

      for (genvar j = 0; j < 4; j++) begin : lower
        if (j < k) begin : compare
          assign lower_match[j] = slot_valid[4*r+j] && slot_mv[4*r+j] == slot_mv[4*r+k];
        end else begin : none
          assign lower_match[j] = 1'b0;
        end
      end

      assign pruned_valid[4*r+k] = slot_valid[4*r+k] && lower_match == 4'd0;
    end
  end

  // WORK SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      job_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (move) begin
            state <= WAIT_CHOSEN;
          end
        end
        WAIT_CHOSEN: begin
          if (work_new_run || chosen_pending == 4'd0) begin
            state <= COMPARE;
          end
        end
        COMPARE: state <= MEDIAN;
        MEDIAN: state <= CLAMP;
        CLAMP: state <= PRUNE;
        PRUNE: begin
          state <= HOLD;
          job_valid <= 1'b1;
        end
        default: begin
          if (job_ready) begin
            state <= IDLE;
            job_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (move) begin
          slot_mv[0] <= beat1[25:0];
          slot_mv[1] <= beat1[51:26];
          slot_mv[2] <= beat0[25:0];
          slot_mv[3] <= beat0[51:26];
          slot_mv[4] <= beat3[25:0];
          slot_mv[5] <= beat3[51:26];
          slot_mv[6] <= beat2[25:0];
          slot_mv[7] <= beat2[51:26];
          slot_valid <= {beat3[57], beat3[56], beat3[59], beat3[58], beat3[53], beat3[52], beat3[55], beat3[54]};
          work_new_run <= beat0[52] || beat0[53] || force_flag;
          work_sides <= beat0[57:54];
          work_bx <= beat1[59:52];
          work_by <= beat2[59:52];
        end
      end

      // Left reuse
      WAIT_CHOSEN: begin
        if (!work_new_run && chosen_pending == 4'd0) begin
          for (int r = 0; r < 2; r++) begin
            if (previous_ok[r]) begin
              slot_mv[4*r+2] <= previous_mv[26*r +: 26];
              slot_valid[4*r+2] <= 1'b1;
            end
          end
        end
      end

      COMPARE: begin
        for (int r = 0; r < 2; r++) begin
          for (int c = 0; c < 2; c++) begin
            less[r][c][0] <= $signed(slot_mv[4*r+2][13*c +: 13]) < $signed(slot_mv[4*r+3][13*c +: 13]);
            less[r][c][1] <= $signed(slot_mv[4*r+3][13*c +: 13]) < $signed(slot_mv[4*r][13*c +: 13]);
            less[r][c][2] <= $signed(slot_mv[4*r+2][13*c +: 13]) < $signed(slot_mv[4*r][13*c +: 13]);
          end
        end
      end

      MEDIAN: begin
        for (int r = 0; r < 2; r++) begin
          slot_mv[4*r] <= {median[r][1], median[r][0]};
          slot_valid[4*r] <= slot_valid[4*r] && slot_valid[4*r+2] && slot_valid[4*r+3];
        end
      end

      CLAMP: begin
        for (int s = 0; s < 8; s++) begin
          slot_mv[s] <= clamped[s];
        end
      end

      PRUNE: begin
        if (slot_valid == 8'd0) begin
          slot_mv[0] <= 26'd0;
          slot_valid <= 8'd1;
        end else begin
          slot_valid <= pruned_valid;
        end
      end

      default: ;
    endcase
  end

  // JOB OUTPUTS
  for (genvar s = 0; s < 8; s++) begin : job_slot
    assign job_cand_mv[26*s +: 26] = slot_mv[s];
  end

  assign job_cand_valid = slot_valid;
  assign job_bx = work_bx;
  assign job_by = work_by;
  assign job_sides = work_sides;
  assign job_new_run = work_new_run;

  // HOLDING
  assign work_busy_next = move || (state != IDLE && !(state == HOLD && job_ready));

  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= 1'b0;
    end else begin
      holding <= beat_count_next != 2'd0 || full_next || work_busy_next;
    end
  end

endmodule
