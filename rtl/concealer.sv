// Temporal error concealer for lost 16x16 blocks of a 2160p picture.
module concealer #(
  parameter int LANES = 7
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // DESCRIPTORS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_last,
  input  logic [63:0]  desc_data,

  // NEIGHBOR RING
  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic         nbr_last,
  input  logic [79:0]  nbr_data,

  // REFERENCE FILL
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  // CONCEALED OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [79:0]  out_data,

  // REGISTERS
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // RESETS
  logic rst;
  logic axi_rst;

  reset_sync core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync register_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst       (axi_rst)
  );

  // INTERNAL NETS
  logic         unit_desc_ready;
  logic         unit_nbr_ready;
  logic         unit_fill_ready;
  logic         unit_out_valid;
  logic         unit_awready;
  logic         unit_wready;
  logic         unit_bvalid;
  logic         unit_arready;
  logic         unit_rvalid;

  logic [15:0]  bias;
  logic         bist_toggle;
  logic [5:0]   status_clear;
  logic [28:0]  status;
  logic [31:0]  block_count;
  logic [31:0]  busy_cycles;

  logic         bist_hold;
  logic         bist_active;
  logic         stream_hold;
  logic         bist_done_pulse;
  logic         bist_refused_pulse;
  logic [12:0]  bist_fail;
  logic         idle;
  logic         bank_bist_ce;
  logic         bank_bist_we;
  logic [7:0]   bank_bist_addr;
  logic [63:0]  bank_bist_wdata;
  logic [511:0] bank_bist_rdata;
  logic         acc_bist_ren;
  logic [5:0]   acc_bist_raddr;
  logic         acc_bist_wen;
  logic [5:0]   acc_bist_waddr;
  logic [63:0]  acc_bist_wdata;
  logic [191:0] acc_bist_rdata;
  logic         vec_bist_ce;
  logic         vec_bist_we;
  logic [5:0]   vec_bist_addr;
  logic [27:0]  vec_bist_wdata;
  logic [55:0]  vec_bist_rdata;

  logic         job_valid;
  logic         job_ready;
  logic [7:0]   job_bx;
  logic [7:0]   job_by;
  logic [3:0]   job_sides;
  logic         job_new_run;
  logic [7:0]   job_cand_valid;
  logic [207:0] job_cand_mv;
  logic         desc_error_pulse;
  logic         cand_sync_wait;
  logic         cand_holding;

  logic         ring_avail;
  logic         ring_take;
  logic [15:0]  ring_take_pos;
  logic         ring_error_pulse;
  logic [639:0] ring_samples;
  logic         release_ring;
  logic         ring_sync_wait;
  logic         ring_holding;

  logic         window_new_run;
  logic         release_window;
  logic [1:0]   window_ok;
  logic         window_advance;
  logic [3:0]   win_base;
  logic [1:0]   fill_wr_valid;
  logic [1:0]   fill_wr_ready;
  logic [15:0]  fill_wr_addr;
  logic [511:0] fill_wr_data;
  logic         fill_sync_wait;
  logic         fill_holding;

  logic [1:0]   match_start;
  logic [1:0]   match_ready;
  logic [3:0]   match_win_base;
  logic [1:0]   match_done;
  logic         matcher_start;
  logic [3:0]   matcher_sides;
  logic [1:0]   ring_row_valid;
  logic [3:0]   ring_row_cand;
  logic [9:0]   ring_row_index;
  logic [359:0] ring_row_samples;
  logic [1:0]   cost_valid;
  logic [3:0]   cost_cand;
  logic [31:0]  cost;

  logic         select_start;
  logic [15:0]  select_bias;
  logic [15:0]  block_pos;
  logic [7:0]   block_cand_valid;
  logic [207:0] block_cand_mv;
  logic         ready_for_start;
  logic [1:0]   blend_valid;
  logic [1:0]   blend_ready;
  logic [2:0]   blend_passes;
  logic [5:0]   blend_count;
  logic [207:0] blend_mv;
  logic [55:0]  blend_weight;
  logic         chosen_valid;
  logic [1:0]   chosen_ok;
  logic [51:0]  chosen_mv;
  logic         trailer_valid;
  logic         trailer_ready;
  logic [79:0]  trailer;

  logic [1:0]   bank_rd_valid;
  logic [1:0]   bank_rd_ready;
  logic [63:0]  bank_rd_addr;
  logic [511:0] bank_rd_data;

  logic [1:0]   hyp_valid;
  logic [1:0]   hyp_ready;
  logic [159:0] hyp_data;
  logic [13:0]  hyp_weight;
  logic [11:0]  hyp_beat;
  logic [3:0]   hyp_pass;
  logic [1:0]   hyp_last_pass;

  logic         block_written;
  logic         drain_request;
  logic         drain_grant;
  logic         drain_read_valid;
  logic [5:0]   drain_read_beat;
  logic         drain_read_buffer;
  logic         drain_done;
  logic         drain_done_buffer;
  logic         drain_data_valid;
  logic [127:0] drain_data;
  logic         block_sent;

  // PORT GATING
  // Every handshake output is held low while its domain is in reset, from
  // the second edge that samples the reset pin.
  assign desc_ready = unit_desc_ready && !rst;
  assign nbr_ready = unit_nbr_ready && !rst;
  assign fill_ready = unit_fill_ready && !rst;
  assign out_valid = unit_out_valid && !rst;
  assign s_axi_awready = unit_awready && !axi_rst;
  assign s_axi_wready = unit_wready && !axi_rst;
  assign s_axi_bvalid = unit_bvalid && !axi_rst;
  assign s_axi_arready = unit_arready && !axi_rst;
  assign s_axi_rvalid = unit_rvalid && !axi_rst;

  // Scan chains are stitched by the flow after synthesis.
  assign scan_out = '0;

  // REGISTERS
  axi_regs #(
    .LANES (LANES)
  ) registers (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (unit_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (unit_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (unit_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (unit_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (unit_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .bias          (bias),
    .bist_toggle   (bist_toggle),
    .status_clear  (status_clear),
    .status        (status),
    .block_count   (block_count),
    .busy_cycles   (busy_cycles)
  );

  // MEMORY BIST
  // axi_rst comes from a flop on axi_clk and is read here on clk, which is
  // safe because the two clocks share one source.
  mbist memory_test (
    .clk                (clk),
    .rst                (rst),
    .axi_rst            (axi_rst),
    .bist_toggle        (bist_toggle),
    .idle               (idle),
    .bist_hold          (bist_hold),
    .bist_active        (bist_active),
    .bist_done_pulse    (bist_done_pulse),
    .bist_refused_pulse (bist_refused_pulse),
    .bist_fail          (bist_fail),
    .bank_ce            (bank_bist_ce),
    .bank_we            (bank_bist_we),
    .bank_addr          (bank_bist_addr),
    .bank_wdata         (bank_bist_wdata),
    .bank_rdata         (bank_bist_rdata),
    .acc_ren            (acc_bist_ren),
    .acc_raddr          (acc_bist_raddr),
    .acc_wen            (acc_bist_wen),
    .acc_waddr          (acc_bist_waddr),
    .acc_wdata          (acc_bist_wdata),
    .acc_rdata          (acc_bist_rdata),
    .vec_ce             (vec_bist_ce),
    .vec_we             (vec_bist_we),
    .vec_addr           (vec_bist_addr),
    .vec_wdata          (vec_bist_wdata),
    .vec_rdata          (vec_bist_rdata)
  );

  // The stream units are held while a start command waits for its decision,
  // and see BIST one cycle longer, so that no beat is taken in the cycle in
  // which bist_done_pulse clears their state.
  assign stream_hold = bist_hold || bist_active || bist_done_pulse;

  // CANDIDATES
  cand_gen candidates (
    .clk              (clk),
    .rst              (rst),
    .bist_active      (stream_hold),
    .desc_valid       (desc_valid),
    .desc_ready       (unit_desc_ready),
    .desc_last        (desc_last),
    .desc_data        (desc_data),
    .force_new_run    (bist_done_pulse),
    .chosen_valid     (chosen_valid),
    .chosen_ok        (chosen_ok),
    .chosen_mv        (chosen_mv),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_bx           (job_bx),
    .job_by           (job_by),
    .job_sides        (job_sides),
    .job_new_run      (job_new_run),
    .job_cand_valid   (job_cand_valid),
    .job_cand_mv      (job_cand_mv),
    .desc_error_pulse (desc_error_pulse),
    .sync_wait        (cand_sync_wait),
    .holding          (cand_holding)
  );

  // NEIGHBOR RING
  nbr_ring ring (
    .clk              (clk),
    .rst              (rst),
    .bist_active      (stream_hold),
    .nbr_valid        (nbr_valid),
    .nbr_ready        (unit_nbr_ready),
    .nbr_last         (nbr_last),
    .nbr_data         (nbr_data),
    .ring_avail       (ring_avail),
    .take             (ring_take),
    .take_pos         (ring_take_pos),
    .ring_error_pulse (ring_error_pulse),
    .ring_samples     (ring_samples),
    .release_ring     (release_ring),
    .sync_wait        (ring_sync_wait),
    .holding          (ring_holding)
  );

  // REFERENCE FILL
  fill_unit fill (
    .clk            (clk),
    .rst            (rst),
    .bist_active    (stream_hold),
    .bist_clear     (bist_done_pulse),
    .fill_valid     (fill_valid),
    .fill_ready     (unit_fill_ready),
    .fill_data      (fill_data),
    .new_run        (window_new_run),
    .release_window (release_window),
    .window_ok      (window_ok),
    .advance        (window_advance),
    .win_base       (win_base),
    .wr_valid       (fill_wr_valid),
    .wr_ready       (fill_wr_ready),
    .wr_addr        (fill_wr_addr),
    .wr_data        (fill_wr_data),
    .sync_wait      (fill_sync_wait),
    .holding        (fill_holding)
  );

  // ENGINES, ONE PER REFERENCE
  bank_if banks0 (
    .clk        (clk),
    .rst        (rst),
    .rd_valid   (bank_rd_valid[0]),
    .rd_ready   (bank_rd_ready[0]),
    .rd_addr    (bank_rd_addr[31:0]),
    .rd_data    (bank_rd_data[255:0]),
    .wr_valid   (fill_wr_valid[0]),
    .wr_ready   (fill_wr_ready[0]),
    .wr_addr    (fill_wr_addr[7:0]),
    .wr_data    (fill_wr_data[255:0]),
    .bist_en    (bist_active),
    .bist_ce    (bank_bist_ce),
    .bist_we    (bank_bist_we),
    .bist_addr  (bank_bist_addr),
    .bist_wdata (bank_bist_wdata),
    .bist_rdata (bank_bist_rdata[255:0])
  );

  bank_if banks1 (
    .clk        (clk),
    .rst        (rst),
    .rd_valid   (bank_rd_valid[1]),
    .rd_ready   (bank_rd_ready[1]),
    .rd_addr    (bank_rd_addr[63:32]),
    .rd_data    (bank_rd_data[511:256]),
    .wr_valid   (fill_wr_valid[1]),
    .wr_ready   (fill_wr_ready[1]),
    .wr_addr    (fill_wr_addr[15:8]),
    .wr_data    (fill_wr_data[511:256]),
    .bist_en    (bist_active),
    .bist_ce    (bank_bist_ce),
    .bist_we    (bank_bist_we),
    .bist_addr  (bank_bist_addr),
    .bist_wdata (bank_bist_wdata),
    .bist_rdata (bank_bist_rdata[511:256])
  );

  interp_engine #(
    .LANES (LANES)
  ) engine0 (
    .clk              (clk),
    .rst              (rst),
    .match_start      (match_start[0]),
    .match_ready      (match_ready[0]),
    .win_base         (match_win_base[1:0]),
    .cand_valid       (block_cand_valid[3:0]),
    .cand_mv          (block_cand_mv[103:0]),
    .ring_row_valid   (ring_row_valid[0]),
    .ring_row_cand    (ring_row_cand[1:0]),
    .ring_row_index   (ring_row_index[4:0]),
    .ring_row_samples (ring_row_samples[179:0]),
    .match_done       (match_done[0]),
    .blend_valid      (blend_valid[0]),
    .blend_ready      (blend_ready[0]),
    .blend_passes     (blend_passes),
    .blend_count      (blend_count[2:0]),
    .blend_mv         (blend_mv[103:0]),
    .blend_weight     (blend_weight[27:0]),
    .hyp_valid        (hyp_valid[0]),
    .hyp_ready        (hyp_ready[0]),
    .hyp_data         (hyp_data[79:0]),
    .hyp_weight       (hyp_weight[6:0]),
    .hyp_beat         (hyp_beat[5:0]),
    .hyp_pass         (hyp_pass[1:0]),
    .hyp_last_pass    (hyp_last_pass[0]),
    .rd_valid         (bank_rd_valid[0]),
    .rd_ready         (bank_rd_ready[0]),
    .rd_addr          (bank_rd_addr[31:0]),
    .rd_data          (bank_rd_data[255:0])
  );

  interp_engine #(
    .LANES (LANES)
  ) engine1 (
    .clk              (clk),
    .rst              (rst),
    .match_start      (match_start[1]),
    .match_ready      (match_ready[1]),
    .win_base         (match_win_base[3:2]),
    .cand_valid       (block_cand_valid[7:4]),
    .cand_mv          (block_cand_mv[207:104]),
    .ring_row_valid   (ring_row_valid[1]),
    .ring_row_cand    (ring_row_cand[3:2]),
    .ring_row_index   (ring_row_index[9:5]),
    .ring_row_samples (ring_row_samples[359:180]),
    .match_done       (match_done[1]),
    .blend_valid      (blend_valid[1]),
    .blend_ready      (blend_ready[1]),
    .blend_passes     (blend_passes),
    .blend_count      (blend_count[5:3]),
    .blend_mv         (blend_mv[207:104]),
    .blend_weight     (blend_weight[55:28]),
    .hyp_valid        (hyp_valid[1]),
    .hyp_ready        (hyp_ready[1]),
    .hyp_data         (hyp_data[159:80]),
    .hyp_weight       (hyp_weight[13:7]),
    .hyp_beat         (hyp_beat[11:6]),
    .hyp_pass         (hyp_pass[3:2]),
    .hyp_last_pass    (hyp_last_pass[1]),
    .rd_valid         (bank_rd_valid[1]),
    .rd_ready         (bank_rd_ready[1]),
    .rd_addr          (bank_rd_addr[63:32]),
    .rd_data          (bank_rd_data[511:256])
  );

  // MATCHERS
  matcher matcher0 (
    .clk              (clk),
    .rst              (rst),
    .start            (matcher_start),
    .sides            (matcher_sides),
    .ring_samples     (ring_samples),
    .ring_row_valid   (ring_row_valid[0]),
    .ring_row_cand    (ring_row_cand[1:0]),
    .ring_row_index   (ring_row_index[4:0]),
    .ring_row_samples (ring_row_samples[179:0]),
    .cost_valid       (cost_valid[0]),
    .cost_cand        (cost_cand[1:0]),
    .cost             (cost[15:0])
  );

  matcher matcher1 (
    .clk              (clk),
    .rst              (rst),
    .start            (matcher_start),
    .sides            (matcher_sides),
    .ring_samples     (ring_samples),
    .ring_row_valid   (ring_row_valid[1]),
    .ring_row_cand    (ring_row_cand[3:2]),
    .ring_row_index   (ring_row_index[9:5]),
    .ring_row_samples (ring_row_samples[359:180]),
    .cost_valid       (cost_valid[1]),
    .cost_cand        (cost_cand[3:2]),
    .cost             (cost[31:16])
  );

  // SELECTION AND WEIGHTS
  select_weights selector (
    .clk             (clk),
    .rst             (rst),
    .bist_active     (bist_active),
    .start           (select_start),
    .cand_valid      (block_cand_valid),
    .cand_mv         (block_cand_mv),
    .bias            (select_bias),
    .pos             (block_pos),
    .cost_valid      (cost_valid),
    .cost_cand       (cost_cand),
    .cost            (cost),
    .match_done      (match_done),
    .blend_valid     (blend_valid),
    .blend_ready     (blend_ready),
    .blend_passes    (blend_passes),
    .blend_count     (blend_count),
    .blend_mv        (blend_mv),
    .blend_weight    (blend_weight),
    .chosen_valid    (chosen_valid),
    .chosen_ok       (chosen_ok),
    .chosen_mv       (chosen_mv),
    .trailer_valid   (trailer_valid),
    .trailer_ready   (trailer_ready),
    .trailer         (trailer),
    .ready_for_start (ready_for_start),
    .bist_en         (bist_active),
    .vec_bist_ce     (vec_bist_ce),
    .vec_bist_we     (vec_bist_we),
    .vec_bist_addr   (vec_bist_addr),
    .vec_bist_wdata  (vec_bist_wdata),
    .vec_bist_rdata  (vec_bist_rdata[27:0]),
    .cost_bist_rdata (vec_bist_rdata[55:28])
  );

  // BLEND AND OUTPUT
  blender blend (
    .clk               (clk),
    .rst               (rst),
    .hyp_valid         (hyp_valid),
    .hyp_ready         (hyp_ready),
    .hyp_data          (hyp_data),
    .hyp_weight        (hyp_weight),
    .hyp_beat          (hyp_beat),
    .hyp_pass          (hyp_pass),
    .hyp_last_pass     (hyp_last_pass),
    .block_written     (block_written),
    .drain_request     (drain_request),
    .drain_grant       (drain_grant),
    .drain_read_valid  (drain_read_valid),
    .drain_read_beat   (drain_read_beat),
    .drain_read_buffer (drain_read_buffer),
    .drain_done        (drain_done),
    .drain_done_buffer (drain_done_buffer),
    .drain_data_valid  (drain_data_valid),
    .drain_data        (drain_data),
    .bist_en           (bist_active),
    .bist_ren          (acc_bist_ren),
    .bist_raddr        (acc_bist_raddr),
    .bist_wen          (acc_bist_wen),
    .bist_waddr        (acc_bist_waddr),
    .bist_wdata        (acc_bist_wdata),
    .bist_rdata        (acc_bist_rdata)
  );

  out_stage output_stage (
    .clk               (clk),
    .rst               (rst),
    .block_written     (block_written),
    .drain_request     (drain_request),
    .drain_grant       (drain_grant),
    .drain_read_valid  (drain_read_valid),
    .drain_read_beat   (drain_read_beat),
    .drain_read_buffer (drain_read_buffer),
    .drain_done        (drain_done),
    .drain_done_buffer (drain_done_buffer),
    .drain_data_valid  (drain_data_valid),
    .drain_data        (drain_data),
    .trailer_valid     (trailer_valid),
    .trailer_ready     (trailer_ready),
    .trailer           (trailer),
    .out_valid         (unit_out_valid),
    .out_ready         (out_ready),
    .out_last          (out_last),
    .out_data          (out_data),
    .block_sent        (block_sent)
  );

  // BLOCK CONTROL
  block_ctrl control (
    .clk                (clk),
    .rst                (rst),
    .axi_rst            (axi_rst),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_bx             (job_bx),
    .job_by             (job_by),
    .job_sides          (job_sides),
    .job_new_run        (job_new_run),
    .job_cand_valid     (job_cand_valid),
    .job_cand_mv        (job_cand_mv),
    .ring_avail         (ring_avail),
    .ring_take          (ring_take),
    .ring_take_pos      (ring_take_pos),
    .release_ring       (release_ring),
    .window_new_run     (window_new_run),
    .release_window     (release_window),
    .window_ok          (window_ok),
    .window_advance     (window_advance),
    .win_base           (win_base),
    .match_ready        (match_ready),
    .match_start        (match_start),
    .match_win_base     (match_win_base),
    .match_done         (match_done),
    .matcher_start      (matcher_start),
    .matcher_sides      (matcher_sides),
    .ready_for_start    (ready_for_start),
    .select_start       (select_start),
    .select_bias        (select_bias),
    .block_pos          (block_pos),
    .block_cand_valid   (block_cand_valid),
    .block_cand_mv      (block_cand_mv),
    .bias               (bias),
    .block_sent         (block_sent),
    .cand_holding       (cand_holding),
    .ring_holding       (ring_holding),
    .fill_holding       (fill_holding),
    .stream_accept      ({fill_valid && fill_ready, nbr_valid && nbr_ready, desc_valid && desc_ready}),
    .sync_wait          ({fill_sync_wait, ring_sync_wait, cand_sync_wait}),
    .desc_error_pulse   (desc_error_pulse),
    .ring_error_pulse   (ring_error_pulse),
    .bist_active        (bist_active),
    .bist_done_pulse    (bist_done_pulse),
    .bist_refused_pulse (bist_refused_pulse),
    .bist_fail          (bist_fail),
    .idle               (idle),
    .status_clear       (status_clear),
    .status             (status),
    .block_count        (block_count),
    .busy_cycles        (busy_cycles)
  );

endmodule
