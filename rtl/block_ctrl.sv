// Block start sequencing, blocks in flight, status bits and counters of the core.
module block_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         axi_rst,            // register reset as seen by the core

  // CANDIDATE JOB
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [7:0]   job_bx,
  input  logic [7:0]   job_by,
  input  logic [3:0]   job_sides,
  input  logic         job_new_run,
  input  logic [7:0]   job_cand_valid,
  input  logic [207:0] job_cand_mv,

  // NEIGHBOR RING
  input  logic         ring_avail,
  output logic         ring_take,
  output logic [15:0]  ring_take_pos,
  output logic         release_ring,

  // WINDOW
  output logic         window_new_run,
  output logic         release_window,     // drop the old run's window before a new run
  input  logic [1:0]   window_ok,
  output logic         window_advance,
  input  logic [3:0]   win_base,

  // ENGINES AND MATCHERS
  input  logic [1:0]   match_ready,
  output logic [1:0]   match_start,
  output logic [3:0]   match_win_base,     // engine e at [2e+1:2e]
  input  logic [1:0]   match_done,
  output logic         matcher_start,
  output logic [3:0]   matcher_sides,

  // SELECTOR
  input  logic         ready_for_start,
  output logic         select_start,
  output logic [15:0]  select_bias,
  output logic [15:0]  block_pos,          // {by, bx}
  output logic [7:0]   block_cand_valid,
  output logic [207:0] block_cand_mv,
  input  logic [15:0]  bias,

  // OUTPUT
  input  logic         block_sent,

  // UNIT STATE
  input  logic         cand_holding,
  input  logic         ring_holding,
  input  logic         fill_holding,
  input  logic [2:0]   stream_accept,      // descriptor, ring and fill beats taken at the ports
  input  logic [2:0]   sync_wait,
  input  logic         desc_error_pulse,
  input  logic         ring_error_pulse,

  // MEMORY BIST
  input  logic         bist_active,
  input  logic         bist_done_pulse,
  input  logic         bist_refused_pulse,
  input  logic [12:0]  bist_fail,
  output logic         idle,

  // REGISTERS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   status_clear,       // bits [1:0] are not sticky
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [28:0]  status,
  output logic [31:0]  block_count,
  output logic [31:0]  busy_cycles
);

  // SINK REGISTERS
  logic        job_seen;
  logic        ring_seen;
  logic [1:0]  window_seen;
  logic [1:0]  match_ready_seen;
  logic        select_seen;
  logic [3:0]  win_base_seen;
  logic        sent_seen;
  logic [1:0]  done_seen;
  logic        holding_seen;
  logic [2:0]  accept_seen;
  logic [2:0]  sync_seen;
  logic [3:0]  event_seen;                 // done, refused, descriptor error, ring error
  logic        bist_seen;
  logic [12:0] fail_seen;
  logic [3:0]  clear_seen;                 // W1C bits [5:2]
  logic [15:0] bias_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_seen <= 1'b0;
      ring_seen <= 1'b0;
      window_seen <= 2'b00;
      match_ready_seen <= 2'b00;
      select_seen <= 1'b0;
      done_seen <= 2'b00;
      holding_seen <= 1'b0;
      accept_seen <= 3'b000;
      sync_seen <= 3'b000;
      bist_seen <= 1'b0;
    end else begin
      job_seen <= job_valid;
      ring_seen <= ring_avail;
      window_seen <= window_ok;
      match_ready_seen <= match_ready;
      select_seen <= ready_for_start;
      done_seen <= match_done;
      holding_seen <= cand_holding || ring_holding || fill_holding;
      accept_seen <= stream_accept;
      sync_seen <= sync_wait;
      bist_seen <= bist_active;
    end
  end

  // Sticky events and clears are kept through a core reset, so they take the
  // register reset only: an event on the edge where a core reset starts to
  // act still reaches the registers.
  always_ff @(posedge clk) begin
    if (axi_rst) begin
      event_seen <= 4'b0000;
      clear_seen <= 4'b0000;
    end else begin
      event_seen <= {ring_error_pulse, desc_error_pulse, bist_refused_pulse, bist_done_pulse};
      clear_seen <= status_clear[5:2];
    end
  end

  // A sent trailer counts in BLOCK_COUNT and takes its block out of
  // in_flight, so sent_seen takes no reset of its own: it follows
  // block_sent, which the core reset clears. A trailer on the edge where a
  // core reset starts to act is still counted, and one sent while a register
  // reset acts still leaves in_flight. The synchronizer holds the core reset
  // for at least two cycles, so in_flight is cleared after the last such
  // trailer.
  always_ff @(posedge clk) begin
    sent_seen <= block_sent;
    win_base_seen <= win_base;
    fail_seen <= bist_fail;
    bias_seen <= bias;
  end

  // START RULE
  // Unit readiness is seen two cycles late, and the window answer follows
  // the new-run level of the waiting job. A new start therefore waits until
  // the job has been offered for SETTLE cycles since the last start.
  localparam logic [3:0] SETTLE = 4'd12;
  localparam logic [2:0] LAUNCH = 3'd4;

  logic [3:0] settle_count;
  logic [2:0] launch_count;
  logic       launch_busy;
  logic       start;

  assign start = job_seen
                 && ring_seen
                 && window_seen == 2'b11
                 && match_ready_seen == 2'b11
                 && select_seen
                 && !bist_seen
                 && settle_count == SETTLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 4'd0;
    end else if (start || !job_seen) begin
      settle_count <= 4'd0;
    end else if (settle_count != SETTLE) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // BLOCK REGISTERS
  // The job outputs of the candidate generator are held until job_ready, so
  // they are loaded here without a register of their own.
  always_ff @(posedge clk) begin
    if (start) begin
      block_pos <= {job_by, job_bx};
      block_cand_valid <= job_cand_valid;
      block_cand_mv <= job_cand_mv;
      matcher_sides <= job_sides;
      select_bias <= bias_seen;
    end
  end

  assign ring_take_pos = block_pos;

  always_ff @(posedge clk) begin
    window_new_run <= job_new_run;
  end

  // WINDOW RELEASE
  // A new run needs three fresh slices, which fit only after the previous
  // run's window is dropped. It is dropped once both engines have issued
  // every read of the block before, and never within SETTLE cycles of a
  // start, when match_ready is still stale.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_window <= 1'b0;
    end else begin
      release_window <= job_seen
                        && window_new_run
                        && match_ready_seen == 2'b11
                        && settle_count == SETTLE
                        && !start;
    end
  end

  // START PULSES
  // The engines start matching LAUNCH cycles after the block, once the fill
  // unit has moved the window base for the new block.
  always_ff @(posedge clk) begin
    if (rst) begin
      job_ready <= 1'b0;
      ring_take <= 1'b0;
      window_advance <= 1'b0;
      select_start <= 1'b0;
      matcher_start <= 1'b0;
      match_start <= 2'b00;
      launch_busy <= 1'b0;
      launch_count <= 3'd0;
    end else begin
      job_ready <= start;
      ring_take <= start;
      window_advance <= start;
      select_start <= start;
      matcher_start <= start;
      match_start <= 2'b00;
      if (start) begin
        launch_busy <= 1'b1;
        launch_count <= 3'd0;
      end else if (launch_busy) begin
        launch_count <= launch_count + 3'd1;
        if (launch_count == LAUNCH - 3'd1) begin
          launch_busy <= 1'b0;
          match_start <= 2'b11;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_busy && launch_count == LAUNCH - 3'd1) begin
      match_win_base <= win_base_seen;
    end
  end

  // RING RELEASE
  logic [1:0] match_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_finished <= 2'b00;
      release_ring <= 1'b0;
    end else begin
      release_ring <= 1'b0;
      if ((match_finished | done_seen) == 2'b11) begin
        match_finished <= 2'b00;
        release_ring <= 1'b1;
      end else begin
        match_finished <= match_finished | done_seen;
      end
    end
  end

  // BLOCKS IN FLIGHT
  logic [2:0] in_flight;
  logic       busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + 3'(start) - 3'(sent_seen);
    end
  end

  assign busy = in_flight != 3'd0;

  // BIST IDLE
  // A beat taken at a port shows in the unit holding flags only a few cycles
  // later, so recent port activity also counts as not idle. A core reset
  // leaves the core idle, so both start at their idle values.
  logic [1:0] quiet_count;
  logic       idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= 2'd3;
    end else if (accept_seen != 3'b000) begin
      quiet_count <= 2'd0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= !busy
              && !start
              && !holding_seen
              && !job_seen
              && accept_seen == 3'b000
              && quiet_count == 2'd3;
    end
  end

  // A start command is decided on the edge after it arrives, with the stream
  // readies low before that edge, so the beats taken on the edge before are
  // added here.
  assign idle = idle_q && accept_seen == 3'b000;

  // STICKY STATUS
  // status_clear stays high for one axi_clk cycle, two core cycles. Only its
  // first core cycle clears, so an event in the second cycle still sets the bit.
  logic [3:0] clear_previous;
  logic [3:0] clear_now;
  logic [3:0] sticky;                      // BIST_DONE, BIST_REFUSED, DESC_ERROR, RING_ERROR

  assign clear_now = clear_seen & ~clear_previous;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      clear_previous <= 4'b0000;
      sticky <= 4'b0000;
    end else begin
      clear_previous <= clear_seen;
      sticky <= event_seen | (sticky & ~clear_now);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (axi_rst) begin
      block_count <= 32'd0;
      busy_cycles <= 32'd0;
    end else begin
      if (sent_seen) begin
        block_count <= block_count + 32'd1;
      end
      if (busy) begin
        busy_cycles <= busy_cycles + 32'd1;
      end
    end
  end

  // STATUS WORD
  always_ff @(posedge clk) begin
    status <= {fail_seen,
               9'd0,
               |sync_seen,
               sticky,
               bist_seen,
               busy};
  end

endmodule
