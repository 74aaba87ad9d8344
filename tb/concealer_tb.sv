`timescale 1ns/1ps

module concealer_tb;

  // CASE MEMORY SIZES
  localparam int DESC_DEPTH = 1024;
  localparam int RING_DEPTH = 2048;
  localparam int FILL_DEPTH = 16384;
  localparam int OUT_DEPTH = 4096;
  localparam int SEGMENT_LIMIT = 16;
  localparam int BLOCK_BEATS = 49;
  localparam int SLICE_BEATS = 128;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_BIAS = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_BUSY_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_LANES = 12'h014;
  localparam logic [11:0] ADDR_ID = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'hC0CE_0104;   // block code, release 1.4

  // STATUS BITS
  localparam int BUSY = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_DONE = 2;
  localparam int BIST_REFUSED = 3;
  localparam int DESC_ERROR = 4;
  localparam int RING_ERROR = 5;
  localparam int SYNC_WAIT = 6;
  localparam logic [31:0] STATUS_DEFINED = 32'h1FFF_007F;

  // OUT_READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_QUARTER = 2;
  localparam int READY_LOW = 3;

  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_AXI_CYCLES = 4;
  localparam int STALL_LIMIT = 20000;      // clk cycles without an output beat while one is expected
  localparam int AXI_LIMIT = 200;          // axi_clk cycles for one handshake
  localparam int LONG_STALL = 6000;        // clk cycles of out_ready low in backpressure

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  real period_ns = 0.84175;
  longint cycle = 0;

  // DUT PORTS
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic desc_last = 1'b0;
  logic [63:0] desc_data = '0;
  logic nbr_valid = 1'b0;
  logic nbr_ready;
  logic nbr_last = 1'b0;
  logic [79:0] nbr_data = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_last;
  logic [79:0] out_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [16:0] scan_out;

  concealer dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_last(desc_last),
    .desc_data(desc_data),
    .nbr_valid(nbr_valid),
    .nbr_ready(nbr_ready),
    .nbr_last(nbr_last),
    .nbr_data(nbr_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_data(out_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(17'b0),
    .scan_out(scan_out)
  );

  // Both clocks are set in one process so that their common rising edges fall in the same time step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // VERDICT
  int errors = 0;
  string test_name;

  bit stopped = 1'b0;

  task automatic finish_fail();
    if (!stopped)
      $display("BENCH FAIL");
    stopped = 1'b1;
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR: [%s, cycle %0d] %s", test_name, cycle, message);
    if (errors >= 10) begin
      $display("ERROR: stopping after %0d errors", errors);
      finish_fail();
    end
  endtask

  task automatic stop(input string message);
    errors++;
    $display("ERROR: [%s, cycle %0d] %s", test_name, cycle, message);
    finish_fail();
  endtask

  // CASE DATA
  logic [67:0] desc_mem [DESC_DEPTH];
  logic [83:0] ring_mem [RING_DEPTH];
  logic [127:0] fill_mem [FILL_DEPTH];
  logic [83:0] out_mem [OUT_DEPTH];
  logic [31:0] segment_table [1 + 5 * SEGMENT_LIMIT];
  int segments = 0;
  int seg_desc_start [SEGMENT_LIMIT];
  int seg_desc_end [SEGMENT_LIMIT];
  int seg_ring_start [SEGMENT_LIMIT];
  int seg_ring_end [SEGMENT_LIMIT];
  int seg_fill_start [SEGMENT_LIMIT];
  int seg_fill_end [SEGMENT_LIMIT];
  int seg_out_start [SEGMENT_LIMIT];
  int seg_out_end [SEGMENT_LIMIT];
  logic [16:0] seg_bias_write [SEGMENT_LIMIT];

  task automatic load_case(input string name);
    int desc_total = 0;
    int ring_total = 0;
    int fill_total = 0;
    int out_total = 0;
    string folder = {"tests/cases/", name, "/"};
    segment_table[0] = '0;
    $readmemh({folder, "segments.hex"}, segment_table);
    $readmemh({folder, "desc.hex"}, desc_mem);
    $readmemh({folder, "nbr.hex"}, ring_mem);
    $readmemh({folder, "fill.hex"}, fill_mem);
    $readmemh({folder, "out.hex"}, out_mem);
    segments = int'(segment_table[0]);
    if (segments < 1 || segments >= SEGMENT_LIMIT)
      stop($sformatf("case %s: %0d segments in %ssegments.hex", name, segments, folder));
    for (int k = 0; k < segments; k++) begin
      seg_desc_start[k] = desc_total;
      seg_ring_start[k] = ring_total;
      seg_fill_start[k] = fill_total;
      seg_out_start[k] = out_total;
      desc_total += int'(segment_table[1 + 5 * k]);
      ring_total += int'(segment_table[2 + 5 * k]);
      fill_total += int'(segment_table[3 + 5 * k]);
      out_total += BLOCK_BEATS * int'(segment_table[4 + 5 * k]);
      seg_bias_write[k] = segment_table[5 + 5 * k][16:0];
      seg_desc_end[k] = desc_total;
      seg_ring_end[k] = ring_total;
      seg_fill_end[k] = fill_total;
      seg_out_end[k] = out_total;
    end
    if (desc_total > DESC_DEPTH || ring_total > RING_DEPTH || fill_total > FILL_DEPTH || out_total > OUT_DEPTH)
      stop($sformatf("case %s does not fit the bench memories", name));
    $display("case %s: %0d segments, %0d descriptor, %0d ring, %0d fill beats, %0d blocks", name, segments,
             desc_total, ring_total, fill_total, out_total / BLOCK_BEATS);
  endtask

  // STREAM SOURCES
  int desc_pos = 0;
  int desc_end = 0;
  int ring_pos = 0;
  int ring_end = 0;
  int fill_pos = 0;
  int fill_end = 0;
  int desc_gap = 0;                        // percent of free cycles without a new beat
  int ring_gap = 0;
  int fill_gap = 0;
  bit sources_held = 1'b0;                 // positions are being moved during a reset

  always @(posedge clk) begin
    if (sources_held) begin
      desc_valid <= 1'b0;
    end else begin
      if (desc_valid && desc_ready)
        desc_pos = desc_pos + 1;
      if (!desc_valid || desc_ready) begin
        if (desc_pos < desc_end && $urandom_range(99) >= desc_gap) begin
          desc_valid <= 1'b1;
          desc_last <= desc_mem[desc_pos][64];
          desc_data <= desc_mem[desc_pos][63:0];
        end else begin
          desc_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (sources_held) begin
      nbr_valid <= 1'b0;
    end else begin
      if (nbr_valid && nbr_ready)
        ring_pos = ring_pos + 1;
      if (!nbr_valid || nbr_ready) begin
        if (ring_pos < ring_end && $urandom_range(99) >= ring_gap) begin
          nbr_valid <= 1'b1;
          nbr_last <= ring_mem[ring_pos][80];
          nbr_data <= ring_mem[ring_pos][79:0];
        end else begin
          nbr_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (sources_held) begin
      fill_valid <= 1'b0;
    end else begin
      if (fill_valid && fill_ready)
        fill_pos = fill_pos + 1;
      if (!fill_valid || fill_ready) begin
        if (fill_pos < fill_end && $urandom_range(99) >= fill_gap) begin
          fill_valid <= 1'b1;
          fill_data <= fill_mem[fill_pos];
        end else begin
          fill_valid <= 1'b0;
        end
      end
    end
  end

  // OUTPUT CHECK
  int out_pos = 0;
  int out_end = 0;
  int ready_mode = READY_LOW;              // nothing is taken before the first reset has acted
  int ready_percent = 50;
  bit sink_held = 1'b0;
  longint last_beat_cycle = 0;
  longint trailer_cycle [OUT_DEPTH / BLOCK_BEATS];

  function automatic string beat_name(input int position);
    int beat = position % BLOCK_BEATS;
    logic [83:0] trailer = out_mem[position - beat + BLOCK_BEATS - 1];
    string where = $sformatf("block %0d (bx %0d, by %0d) beat %0d", position / BLOCK_BEATS,
                             trailer[7:0], trailer[15:8], beat);
    if (beat < 32)
      return $sformatf("%s, luma row %0d columns %0d to %0d", where, beat / 2, 8 * (beat % 2), 8 * (beat % 2) + 7);
    if (beat < 40)
      return $sformatf("%s, Cb row %0d", where, beat - 32);
    if (beat < 48)
      return $sformatf("%s, Cr row %0d", where, beat - 40);
    return $sformatf("%s, trailer", where);
  endfunction

  task automatic check_beat();
    logic [80:0] expected;
    logic [80:0] mask = '1;
    logic [80:0] got = {out_last, out_data};
    if (out_pos >= out_end) begin
      fail($sformatf("output beat %h when none is expected (%0d beats checked)", got, out_pos));
      return;
    end
    expected = out_mem[out_pos][80:0];
    // A chosen vector that is not valid has no defined value.
    if (expected[80] && !expected[16])
      mask[38:17] = '0;
    if (expected[80] && !expected[39])
      mask[61:40] = '0;
    if ((got & mask) !== (expected & mask))
      fail($sformatf("output mismatch at %s: got %h, expected %h", beat_name(out_pos), got & mask, expected & mask));
    if (expected[80])
      trailer_cycle[out_pos / BLOCK_BEATS] = cycle;
    out_pos = out_pos + 1;
    last_beat_cycle = cycle;
  endtask

  int stall_from = -1;                     // out_ready low once this many beats are checked

  always @(posedge clk) begin
    if (out_valid && out_ready && !sink_held)
      check_beat();
    if (stall_from >= 0 && out_pos >= stall_from)
      out_ready <= 1'b0;
    else
      case (ready_mode)
        READY_ALWAYS: out_ready <= 1'b1;
        READY_RANDOM: out_ready <= $urandom_range(99) < ready_percent;
        READY_QUARTER: out_ready <= (cycle % 4) == 3;
        default: out_ready <= 1'b0;
      endcase
  end

  // The output must hold its beat until it is taken, except when a core reset drops it.
  bit out_waiting = 1'b0;
  logic [80:0] out_waiting_beat;
  int rst_low_edges = 0;
  int rst_high_edges = 0;

  always @(posedge clk) begin
    if (out_waiting && rst_n && rst_high_edges > 2 && (!out_valid || {out_last, out_data} !== out_waiting_beat))
      fail($sformatf("out_valid or out_data changed before the transfer (held %h)", out_waiting_beat));
    out_waiting <= out_valid && !out_ready;
    out_waiting_beat <= {out_last, out_data};
  end

  // RESET WINDOWS
  // Ports must be quiet from the second edge that samples a reset low until the second that samples it high.
  bit core_quiet = 1'b0;
  bit axi_quiet = 1'b0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  longint axi_fall_cycle = 0;              // A1, the first axi_clk edge that sampled axi_rst_n low, in clk cycles

  longint reset_fall_cycle = 0;            // E1, the first clk edge that sampled rst_n low
  longint reset_rise_cycle = -1;           // R1, the first that sampled it high

  always @(posedge clk) begin
    if (core_quiet && (desc_ready || nbr_ready || fill_ready || out_valid))
      fail($sformatf("core reset: desc_ready %b nbr_ready %b fill_ready %b out_valid %b", desc_ready, nbr_ready,
                     fill_ready, out_valid));
    if (!rst_n) begin
      if (rst_low_edges == 0)
        reset_fall_cycle = cycle;
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      if (rst_high_edges == 0)
        reset_rise_cycle = cycle;
      rst_high_edges++;
      rst_low_edges = 0;
    end
    if (rst_low_edges >= 2)
      core_quiet = 1'b1;
    else if (rst_high_edges >= 2)
      core_quiet = 1'b0;
  end

  always @(posedge axi_clk) begin
    if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
      fail($sformatf("register reset: awready %b wready %b bvalid %b arready %b rvalid %b", s_axi_awready,
                     s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    if (!axi_rst_n) begin
      if (axi_low_edges == 0)
        axi_fall_cycle = cycle;
      axi_low_edges++;
      axi_high_edges = 0;
    end else begin
      axi_high_edges++;
      axi_low_edges = 0;
    end
    if (axi_low_edges >= 2)
      axi_quiet = 1'b1;
    else if (axi_high_edges >= 2)
      axi_quiet = 1'b0;
  end

  // AXI TRANSFER EDGES
  // Counted on axi_clk, so that tests can tell on which edge an access was taken.
  longint axi_cycle = 0;
  longint axi_release_edge = -1;           // first edge that sampled axi_rst_n high after a reset
  longint read_edge = -1;                  // last read address transfer
  longint write_edge = -1;                 // last write with address and data on one edge
  longint read_cycle = -1;                 // the same two transfers counted in clk cycles
  longint write_cycle = -1;
  bit read_in_core_reset = 1'b0;           // rst_n was low at that read transfer
  bit axi_rst_n_before = 1'b0;

  always @(posedge axi_clk) begin
    axi_cycle++;
    if (axi_rst_n && !axi_rst_n_before)
      axi_release_edge = axi_cycle;
    axi_rst_n_before = axi_rst_n;
    if (s_axi_arvalid && s_axi_arready) begin
      read_edge = axi_cycle;
      read_cycle = cycle;
      read_in_core_reset = !rst_n;
    end
    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
      write_edge = axi_cycle;
      write_cycle = cycle;
    end
  end

  // STREAM TRANSFER EDGES
  // Last transfer on each input port and of a trailer, in clk cycles.
  localparam int PORT_DESC = 0;
  localparam int PORT_RING = 1;
  localparam int PORT_FILL = 2;
  string port_names [3] = '{"descriptor", "ring", "fill"};
  longint taken_cycle [3] = '{-1, -1, -1};
  longint trailer_taken_cycle = -1;

  always @(posedge clk) begin
    if (desc_valid && desc_ready)
      taken_cycle[PORT_DESC] = cycle;
    if (nbr_valid && nbr_ready)
      taken_cycle[PORT_RING] = cycle;
    if (fill_valid && fill_ready)
      taken_cycle[PORT_FILL] = cycle;
    if (out_valid && out_ready && out_last)
      trailer_taken_cycle = cycle;
  end

  // Any stream ready seen since the flag was last cleared, for the BIST checks.
  bit ready_seen = 1'b0;

  always @(posedge clk) begin
    if (desc_ready || nbr_ready || fill_ready)
      ready_seen = 1'b1;
  end

  // WATCHDOG
  longint watchdog_limit = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_limit)
      stop($sformatf("watchdog: the run did not end within %0d cycles", watchdog_limit));
  end

  // AXI MASTER
  // Tests sample at the rising edge and drive on the falling edge of clk. Verilator applies a task's
  // non-blocking writes before the design's clocked logic of the same edge, so drives at the edge would race.
  bit axi_abort = 1'b0;                    // a register reset ends the access in progress
  bit write_taken = 1'b0;                  // address and data of the current write accepted
  bit read_taken = 1'b0;
  int response_delay = 0;                  // axi_clk cycles before bready or rready rises

  task automatic response_wait(output bit aborted);
    aborted = 1'b0;
    repeat (response_delay) begin
      @(posedge axi_clk);
      if (axi_abort) begin
        aborted = 1'b1;
        return;
      end
    end
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit done,
                           input logic [3:0] strobe = 4'hF);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_now;
    bit data_now;
    bit response;
    logic [1:0] code;
    int waited = 0;
    done = 1'b0;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      address_done |= address_now;
      data_done |= data_now;
      waited++;
      if (axi_abort || waited > AXI_LIMIT) begin
        if (!axi_abort) begin
          fail($sformatf("AXI write to 0x%03h not accepted in %0d axi_clk cycles", address, AXI_LIMIT));
          @(negedge clk);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        return;
      end
      if (address_done && data_done)
        write_taken = 1'b1;
      @(negedge clk);
      if (address_now)
        s_axi_awvalid = 1'b0;
      if (data_now)
        s_axi_wvalid = 1'b0;
    end
    if (response_delay > 0) begin
      bit aborted;
      response_wait(aborted);
      if (aborted)
        return;
    end
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      response = s_axi_bvalid;
      code = s_axi_bresp;
      waited++;
      if (axi_abort || waited > AXI_LIMIT) begin
        if (!axi_abort) begin
          fail($sformatf("AXI write to 0x%03h got no response in %0d axi_clk cycles", address, AXI_LIMIT));
          @(negedge clk);
          s_axi_bready = 1'b0;
        end
        return;
      end
    end while (!response);
    @(negedge clk);
    s_axi_bready = 1'b0;
    if (code !== 2'b00)
      fail($sformatf("AXI write to 0x%03h: bresp %b, expected OKAY", address, code));
    done = 1'b1;
  endtask

  // With at_once set, arvalid rises in the calling time step, which must be a falling edge of clk.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done,
                          input bit at_once = 1'b0);
    bit accepted;
    bit response;
    logic [1:0] code;
    int waited = 0;
    done = 1'b0;
    data = 'x;
    if (!at_once) begin
      @(posedge axi_clk);
      @(negedge clk);
    end
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge axi_clk);
      accepted = s_axi_arready;
      waited++;
      if (axi_abort || waited > AXI_LIMIT) begin
        if (!axi_abort) begin
          fail($sformatf("AXI read of 0x%03h not accepted in %0d axi_clk cycles", address, AXI_LIMIT));
          @(negedge clk);
          s_axi_arvalid = 1'b0;
        end
        return;
      end
    end while (!accepted);
    read_taken = 1'b1;
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    if (response_delay > 0) begin
      bit aborted;
      response_wait(aborted);
      if (aborted)
        return;
    end
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      response = s_axi_rvalid;
      data = s_axi_rdata;
      code = s_axi_rresp;
      waited++;
      if (axi_abort || waited > AXI_LIMIT) begin
        if (!axi_abort) begin
          fail($sformatf("AXI read of 0x%03h got no data in %0d axi_clk cycles", address, AXI_LIMIT));
          @(negedge clk);
          s_axi_rready = 1'b0;
        end
        data = 'x;
        return;
      end
    end while (!response);
    @(negedge clk);
    s_axi_rready = 1'b0;
    if (code !== 2'b00)
      fail($sformatf("AXI read of 0x%03h: rresp %b, expected OKAY", address, code));
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit done;
    axi_write(address, data, done, strobe);
    if (!done)
      stop($sformatf("register write to 0x%03h did not complete", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axi_read(address, data, done);
    if (!done)
      stop($sformatf("register read of 0x%03h did not complete", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Read ID with arvalid raised on the falling edge of clk that releases axi_rst_n. The first axi_clk edge
  // after the release sees the request and the ports stay quiet on it and on the next, so the read must be
  // taken on the third.
  task automatic id_at_release(input string what);
    logic [31:0] data;
    bit done;
    if (!axi_rst_n || axi_rst_n_before)
      stop($sformatf("%s: the ID read is not issued as axi_rst_n rises", what));
    axi_read(ADDR_ID, data, done, 1'b1);
    if (!done)
      stop($sformatf("%s: the ID read issued as axi_rst_n rises did not complete", what));
    if (data !== ID_VALUE)
      fail($sformatf("%s: ID reads %h right after axi_rst_n, expected %h", what, data, ID_VALUE));
    if (read_edge != axi_release_edge + 2)
      fail($sformatf("%s: the ID read issued as axi_rst_n rises was taken on axi_clk edge %0d after the release, expected 3",
                     what, read_edge - axi_release_edge + 1));
    $display("%s: ID read issued as axi_rst_n rises, taken on axi_clk edge %0d after the release", what,
             read_edge - axi_release_edge + 1);
  endtask

  // SEGMENTS
  task automatic point_at(input int segment);
    desc_pos = seg_desc_start[segment];
    ring_pos = seg_ring_start[segment];
    fill_pos = seg_fill_start[segment];
    out_pos = seg_out_start[segment];
  endtask

  task automatic open_segment(input int segment);
    if (seg_bias_write[segment][16])
      reg_write(ADDR_BIAS, {16'h0, seg_bias_write[segment][15:0]});
    desc_end = seg_desc_end[segment];
    ring_end = seg_ring_end[segment];
    fill_end = seg_fill_end[segment];
    out_end = seg_out_end[segment];
    last_beat_cycle = cycle;
  endtask

  task automatic wait_output(input int segment);
    while (out_pos < seg_out_end[segment]) begin
      @(posedge clk);
      if (cycle - last_beat_cycle > STALL_LIMIT)
        stop($sformatf("no output beat for %0d cycles, waiting for %s (descriptor beat %0d, ring beat %0d, fill beat %0d sent)",
                       STALL_LIMIT, beat_name(out_pos), desc_pos, ring_pos, fill_pos));
    end
  endtask

  task automatic wait_until(input string what, input int limit, ref int value, input int target);
    longint started = cycle;
    while (value < target) begin
      @(posedge clk);
      if (cycle - started > limit)
        stop($sformatf("%s: not reached in %0d cycles (%0d of %0d)", what, limit, value, target));
    end
  endtask

  task automatic settle();
    repeat (20) @(posedge clk);
  endtask

  task automatic expect_idle(input string what, input int blocks = -1);
    settle();
    reg_expect(ADDR_STATUS, 32'h0, $sformatf("%s: STATUS busy, BIST and sync bits", what),
               (32'h1 << BUSY) | (32'h1 << BIST_RUNNING) | (32'h1 << SYNC_WAIT));
    if (blocks >= 0)
      reg_expect(ADDR_BLOCK_COUNT, blocks, $sformatf("%s: BLOCK_COUNT", what));
  endtask

  // RESETS
  // Each reset is driven on a falling edge of clk and held for the given number of rising edges of its clock.
  task automatic initial_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    ready_mode = READY_ALWAYS;
  endtask

  // Hold the sources off once no transfer may happen, move every stream to the segment, then release.
  // A negative segment leaves the streams where they are, and a closed one is sent later by open_segment.
  // With stale set, each stream first sends the last frame of the segment before, which must be discarded.
  // The descriptor stream can start a few beats earlier still, inside the frame before that one.
  task automatic core_reset(input int segment, input int length, input bit open = 1'b1, input bit stale = 1'b0,
                            input int partial_beats = 0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    sources_held = 1'b1;
    sink_held = 1'b1;
    if (segment >= 0) begin
      point_at(segment);
      if (stale)
        point_at_stale_frames(segment, partial_beats);
      desc_end = desc_pos;
      ring_end = ring_pos;
      fill_end = fill_pos;
      out_end = out_pos;
      if (open)
        open_segment_ends(segment);
    end
    ready_mode = READY_ALWAYS;
    repeat (length - 3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    sources_held = 1'b0;
    sink_held = 1'b0;
    last_beat_cycle = cycle;
  endtask

  // Step each stream back by one frame: the last descriptor, ring and slice of each reference of the
  // segment before. None of them may carry restart.
  task automatic point_at_stale_frames(input int segment, input int partial_beats);
    logic [127:0] first_slice;
    logic [127:0] second_slice;
    if (segment < 1 || seg_desc_end[segment - 1] - seg_desc_start[segment - 1] < 4 + partial_beats
        || seg_ring_end[segment - 1] - seg_ring_start[segment - 1] < 9
        || seg_fill_end[segment - 1] - seg_fill_start[segment - 1] < 2 * SLICE_BEATS)
      stop($sformatf("no whole frames before segment %0d to send as stale frames", segment));

    desc_pos = seg_desc_start[segment] - 4;
    ring_pos = seg_ring_start[segment] - 9;
    fill_pos = seg_fill_start[segment] - 2 * SLICE_BEATS;
    first_slice = fill_mem[fill_pos];
    second_slice = fill_mem[fill_pos + SLICE_BEATS];
    if (desc_mem[desc_pos][63:62] !== 2'd0 || desc_mem[desc_pos][53] !== 1'b0
        || ring_mem[ring_pos + 8][80] !== 1'b1 || ring_mem[ring_pos][16] !== 1'b0
        || first_slice[60] !== 1'b1 || first_slice[62] !== 1'b0
        || second_slice[60] !== 1'b1 || second_slice[62] !== 1'b0 || first_slice[61] === second_slice[61])
      stop($sformatf("the frames before segment %0d are not whole frames without restart", segment));

    // Partial frame ahead of the stale one
    // Its first beat must have bit 53 set, so that it would pass for a restart if its beat number were ignored.
    desc_pos -= partial_beats;
    if (partial_beats > 0 && (partial_beats > 3 || desc_mem[desc_pos][63:62] !== 2'(4 - partial_beats)
                              || desc_mem[desc_pos][53] !== 1'b1))
      stop($sformatf("the %0d descriptor beats before the stale frame of segment %0d are not a frame end with bit 53 set",
                     partial_beats, segment));
  endtask

  task automatic open_segment_ends(input int segment);
    desc_end = seg_desc_end[segment];
    ring_end = seg_ring_end[segment];
    fill_end = seg_fill_end[segment];
    out_end = seg_out_end[segment];
  endtask

  task automatic axi_reset(input int length);
    @(negedge clk);
    axi_abort = 1'b1;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (length) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  // BIST
  // Poll STATUS until BIST_DONE. Stream readies must stay low between two reads that both see BIST_RUNNING.
  task automatic bist_run(input string what, output logic [31:0] status, output longint cycles,
                          input int segment = -1);
    longint started;
    bit running = 1'b0;
    bit running_seen = 1'b0;
    bit ready_before;
    reg_write(ADDR_CONTROL, 32'h1);
    started = cycle;
    forever begin
      ready_before = ready_seen;
      status_read(status);
      if (status[BIST_RUNNING] && running && ready_before)
        fail($sformatf("%s: a stream ready was high while BIST ran", what));
      running = status[BIST_RUNNING];
      if (running) begin
        ready_seen = 1'b0;
        if (!running_seen && segment >= 0) begin
          open_segment(segment);
        end
        running_seen = 1'b1;
      end
      if (status[BIST_DONE])
        break;
      if (cycle - started > 20000)
        stop($sformatf("%s: BIST_DONE not set within 20000 cycles (STATUS %h)", what, status));
      repeat (12) @(posedge clk);
    end
    cycles = cycle - started;
    if (!running_seen)
      fail($sformatf("%s: BIST_RUNNING never read as 1", what));
    if (status[BIST_RUNNING])
      fail($sformatf("%s: BIST_RUNNING still set with BIST_DONE (STATUS %h)", what, status));
    if (status[BIST_REFUSED])
      fail($sformatf("%s: BIST_REFUSED set (STATUS %h)", what, status));
  endtask

  // Poll STATUS after a start command until the BIST has ended or the command was refused. A refused
  // command must leave no run behind it. first_running is the clk cycle of the first read that saw
  // BIST_RUNNING.
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_RAN = 1;
  localparam int OUTCOME_REFUSED = 2;

  task automatic bist_outcome(input string what, output int outcome, output longint first_running);
    logic [31:0] status;
    longint started = cycle;
    bit running = 1'b0;
    bit ready_before;
    outcome = OUTCOME_NONE;
    first_running = -1;
    forever begin
      ready_before = ready_seen;
      status_read(status);
      if (status[BIST_RUNNING] && running && ready_before)
        fail($sformatf("%s: a stream ready was high while BIST ran", what));
      running = status[BIST_RUNNING];
      if (running) begin
        ready_seen = 1'b0;
        if (first_running < 0)
          first_running = read_cycle;
      end
      if (status[BIST_DONE] || status[BIST_REFUSED])
        break;
      if (cycle - started > 20000) begin
        fail($sformatf("%s: neither BIST_DONE nor BIST_REFUSED within 20000 cycles (STATUS %h)", what, status));
        return;
      end
      repeat (12) @(posedge clk);
    end
    if (status[BIST_DONE] && status[BIST_REFUSED]) begin
      fail($sformatf("%s: BIST_DONE and BIST_REFUSED both set (STATUS %h)", what, status));
    end else if (status[BIST_DONE]) begin
      outcome = OUTCOME_RAN;
      if (first_running < 0)
        fail($sformatf("%s: BIST_RUNNING never read as 1", what));
    end else begin
      outcome = OUTCOME_REFUSED;
      if (first_running >= 0)
        fail($sformatf("%s: BIST_REFUSED after BIST_RUNNING was read (STATUS %h)", what, status));
      repeat (100) @(posedge clk);
      reg_expect(ADDR_STATUS, 32'h1 << BIST_REFUSED, $sformatf("%s: STATUS after the refusal", what),
                 (32'h1 << BIST_RUNNING) | (32'h1 << BIST_DONE) | (32'h1 << BIST_REFUSED));
    end
  endtask

  function automatic string expected_name(input int outcome);
    return outcome == OUTCOME_REFUSED ? "refused" : "run";
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUTCOME_RAN: return "ran the BIST";
      OUTCOME_REFUSED: return "was refused";
      default: return "had no outcome";
    endcase
  endfunction

  // Return on the falling clk edge at which the write channel holds both valids and both readies, with the
  // number of clk edges to the axi_clk edge that takes the write.
  task automatic write_armed(output int edges);
    do
      @(negedge clk);
    while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
    edges = axi_clk ? 2 : 1;
  endtask

  // The source of the port drives its next beat from the next clk edge on.
  task automatic offer_beat(input int port);
    case (port)
      PORT_DESC: desc_end = desc_pos + 1;
      PORT_RING: ring_end = ring_pos + 1;
      default: fill_end = fill_pos + 1;
    endcase
  endtask

  task automatic close_streams();
    desc_end = desc_pos;
    ring_end = ring_pos;
    fill_end = fill_pos;
  endtask

  // Like wait_output, but a block that does not come out is an error of the step and not the end of the run.
  // The wait also ends at the first mismatch, so that one broken step does not use up the error limit.
  task automatic output_within(input string what, input int segment, input int limit, output bit done);
    longint started = cycle;
    int errors_before = errors;
    done = 1'b0;
    while (out_pos < seg_out_end[segment]) begin
      @(posedge clk);
      if (errors != errors_before)
        return;
      if (cycle - started > limit) begin
        fail($sformatf("%s: %0d of %0d output beats in %0d cycles, waiting for %s", what,
                       out_pos - seg_out_start[segment], seg_out_end[segment] - seg_out_start[segment], limit,
                       beat_name(out_pos)));
        return;
      end
    end
    done = 1'b1;
  endtask

  // A stuck core is brought back by a core reset and the segment sent again from its restart.
  task automatic recover(input string what, input int segment);
    $display("%s: core reset to recover, segment %0d sent again", what, segment);
    sink_held = 1'b1;
    core_reset(segment, RESET_CLK_CYCLES);
    wait_output(segment);
    reg_write(ADDR_STATUS, 32'h3C);
  endtask

  // TESTS

  task automatic test_smoke();
    load_case("smoke");
    initial_reset();
    open_segment(0);
    wait_output(0);
    expect_idle("smoke", 3);
    reg_expect(ADDR_STATUS, 32'h0, "smoke: STATUS after the run", STATUS_DEFINED);
  endtask

  task automatic test_workload();
    logic [31:0] lanes;
    real block_cycles;
    longint total = 0;
    int counted = 0;
    int blocks;
    load_case("workload");
    initial_reset();
    reg_read(ADDR_LANES, lanes);
    open_segment(0);
    wait_output(0);
    blocks = seg_out_end[0] / BLOCK_BEATS;

    // Steady state: skip the first four blocks and every block that opens a run.
    for (int block = 4; block < blocks; block++) begin
      if (desc_mem[4 * block][52] || desc_mem[4 * block][53])
        continue;
      total += trailer_cycle[block] - trailer_cycle[block - 1];
      counted++;
    end
    block_cycles = real'(total) / real'(counted);
    $display("workload: %0d blocks, last trailer at cycle %0d, %0d steady-state intervals", blocks,
             trailer_cycle[blocks - 1], counted);
    $display("FIGURE block_cycles %.1f", block_cycles);
    $display("FIGURE lanes %0d", lanes[4:0]);
    if (lanes[4:0] < 7 || lanes[4:0] > 12)
      fail($sformatf("LANES reads %0d, outside 7 to 12", lanes[4:0]));
    if (block_cycles * real'(lanes[4:0]) > 4096.0)
      fail($sformatf("block_cycles %.1f at %0d lanes is over 4096 lane-cycles a block", block_cycles, lanes[4:0]));
    expect_idle("workload", blocks);
  endtask

  task automatic test_backpressure();
    logic [31:0] count_before;
    load_case("backpressure");
    initial_reset();
    desc_gap = 30;
    ring_gap = 30;
    fill_gap = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    open_segment(0);

    // Long out_ready stall in the second block
    // The stall starts with beat 42 on the port. Every drain read of the block is then issued but the
    // beat FIFO is full, so its trailer stays queued while the three blocks behind it finish.
    stall_from = BLOCK_BEATS + 42;
    wait_until("backpressure: stall in the second block", 60000, out_pos, stall_from);
    reg_read(ADDR_BLOCK_COUNT, count_before);
    repeat (LONG_STALL) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'h1 << BUSY, "backpressure: BUSY during the stall", 32'h1 << BUSY);
    reg_expect(ADDR_BLOCK_COUNT, count_before, "backpressure: BLOCK_COUNT during the stall");
    if (out_pos != stall_from)
      fail($sformatf("backpressure: %0d output beats taken with out_ready low", out_pos - stall_from));
    last_beat_cycle = cycle;
    stall_from = -1;

    wait_until("backpressure: four blocks out", 60000, out_pos, 4 * BLOCK_BEATS);
    ready_mode = READY_QUARTER;
    wait_output(0);
    expect_idle("backpressure", seg_out_end[0] / BLOCK_BEATS);
  endtask

  task automatic test_edges();
    load_case("edges");
    initial_reset();
    desc_gap = 10;
    ring_gap = 10;
    fill_gap = 10;
    open_segment(0);
    wait_output(0);
    expect_idle("edges", seg_out_end[0] / BLOCK_BEATS);
  endtask

  task automatic test_weights();
    load_case("weights");
    initial_reset();
    for (int segment = 0; segment < segments; segment++) begin
      open_segment(segment);
      if (seg_bias_write[segment] == 17'h1_0000)
        reg_expect(ADDR_BIAS, 32'h1, "weights: BIAS after a write of 0");
      wait_output(segment);
      settle();
    end
    expect_idle("weights", seg_out_end[segments - 1] / BLOCK_BEATS);
  endtask

  // Read ID while rst_n is low. The read is taken within two axi_clk cycles of the fall, inside the shortest
  // core reset.
  task automatic id_in_core_reset(input string what);
    logic [31:0] data;
    wait (!rst_n);
    reg_read(ADDR_ID, data);
    if (!read_in_core_reset)
      fail($sformatf("%s: the ID read was taken after rst_n rose", what));
    if (data !== ID_VALUE)
      fail($sformatf("%s: ID reads %h during the core reset, expected %h", what, data, ID_VALUE));
  endtask

  task automatic test_core_reset();
    string places [5] = '{"mid-descriptor", "mid-ring", "mid-slice", "mid-output", "output held by out_ready"};
    int held_cycles;
    load_case("core_reset");
    initial_reset();
    open_segment(0);
    for (int segment = 0; segment < 5; segment++) begin
      case (segment)
        0: wait_until("core_reset: descriptor beat 10", 30000, desc_pos, seg_desc_start[0] + 10);
        1: wait_until("core_reset: ring beat 13", 30000, ring_pos, seg_ring_start[1] + 13);
        2: wait_until("core_reset: fill beat 1084", 30000, fill_pos, seg_fill_start[2] + 8 * SLICE_BEATS + 60);
        3: wait_until("core_reset: output beat 69", 30000, out_pos, seg_out_start[3] + BLOCK_BEATS + 20);
        default: begin
          wait_until("core_reset: output beat 59", 30000, out_pos, seg_out_start[4] + BLOCK_BEATS + 10);
          ready_mode = READY_LOW;
          held_cycles = 0;
          while (held_cycles < 64) begin
            @(posedge clk);
            held_cycles = out_valid ? held_cycles + 1 : 0;
          end
        end
      endcase
      $display("core reset %s at cycle %0d: descriptor %0d, ring %0d, fill %0d, output %0d beats into the segment",
               places[segment], cycle, desc_pos - seg_desc_start[segment], ring_pos - seg_ring_start[segment],
               fill_pos - seg_fill_start[segment], out_pos - seg_out_start[segment]);
      fork
        core_reset(segment + 1, RESET_CLK_CYCLES + 3 * segment, 1'b1, 1'b1, segment == 1 ? 2 : 0);
        id_in_core_reset($sformatf("core_reset: reset %s", places[segment]));
      join
      reg_expect(ADDR_BIAS, 32'h21, $sformatf("core_reset: BIAS kept through a reset %s", places[segment]));
      reg_expect(ADDR_ID, ID_VALUE, $sformatf("core_reset: ID after a reset %s", places[segment]));
    end
    wait_output(5);
    expect_idle("core_reset");

    // Beats and frames dropped while a stream waits for its restart are not errors
    reg_expect(ADDR_STATUS, 32'h0, "core_reset: DESC_ERROR or RING_ERROR after discarded frames",
               (32'h1 << DESC_ERROR) | (32'h1 << RING_ERROR));

    // BIST start on edges R2 and R2+2 with the streams quiet, and on R2+2 after a beat on R2+1
    bist_after_reset(-1, 0);
    bist_after_reset(-1, 2);
    bist_after_reset(PORT_FILL, 2);

    // Events on E2, the last edge on which a beat can move
    trailer_on_second_edge();
    short_ring_on_second_edge();

    // The streams restart after the resets
    point_at(5);
    open_segment(5);
    wait_output(5);
    expect_idle("core_reset: restart after the events on E2");
  endtask

  // rst_n falls in the clk cycle after an axi_clk edge, so that E1 is not an axi_clk edge and R2 is. The write
  // is presented two axi_clk cycles ahead of the edge that should take it. The last run is sent again when a
  // beat was offered.
  task automatic bist_after_reset(input int port, input int write_offset);
    string edge_name = write_offset == 0 ? "R2" : $sformatf("R2+%0d", write_offset);
    string what = port < 0 ? $sformatf("core_reset: BIST start on edge %s with the streams quiet", edge_name)
                           : $sformatf("core_reset: BIST start on edge %s after a %s beat on R2+1", edge_name,
                                       port_names[port]);
    int outcome;
    int expected = port < 0 ? OUTCOME_RAN : OUTCOME_REFUSED;
    longint first_running;
    bit done;
    taken_cycle[PORT_DESC] = -1;
    taken_cycle[PORT_RING] = -1;
    taken_cycle[PORT_FILL] = -1;
    @(posedge axi_clk);
    fork
      core_reset(5, RESET_CLK_CYCLES, 1'b0);
      begin
        wait (!rst_n);
        repeat (2 + write_offset / 2) @(posedge axi_clk);
        if (port >= 0)
          offer_beat(port);
        reg_write(ADDR_CONTROL, 32'h1);
      end
    join
    if (write_cycle != reset_rise_cycle + 1 + write_offset)
      fail($sformatf("%s: the write was taken %0d clk edges after R2", what, write_cycle - reset_rise_cycle - 1));
    for (int index = 0; index < 3; index++)
      if (index != port && taken_cycle[index] >= 0)
        fail($sformatf("%s: a %s beat was taken", what, port_names[index]));
    if (port >= 0 && taken_cycle[port] != reset_rise_cycle + 2)
      fail($sformatf("%s: the beat was taken %0d clk edges after R2, expected 1", what,
                     taken_cycle[port] - reset_rise_cycle - 1));
    bist_outcome(what, outcome, first_running);
    if (outcome != OUTCOME_NONE && outcome != expected)
      fail($sformatf("%s: the command %s, expected it to be %s", what, outcome_name(outcome), expected_name(expected)));
    $display("%s: the command %s (cycle %0d)", what, outcome_name(outcome), cycle);
    if (port >= 0) begin
      open_segment_ends(5);
      output_within(what, 5, 20000, done);
      if (!done)
        recover(what, 5);
    end
    reg_write(ADDR_STATUS, (32'h1 << BIST_DONE) | (32'h1 << BIST_REFUSED));
    reg_expect(ADDR_STATUS, 32'h0, $sformatf("%s: STATUS after clearing", what), STATUS_DEFINED & ~(32'h1 << SYNC_WAIT));
  endtask

  // The trailer of the first block of the last run waits for out_ready, which rises with rst_n falling, so
  // that the trailer is taken on E2 and the two blocks behind it are dropped.
  task automatic trailer_on_second_edge();
    string what = "core_reset: trailer taken on E2";
    logic [31:0] count_before;
    int held_cycles = 0;
    point_at(5);
    stall_from = seg_out_start[5] + BLOCK_BEATS - 1;
    open_segment(5);
    wait_until({what, ": first block up to its trailer"}, 30000, out_pos, stall_from);
    while (held_cycles < 16) begin
      @(posedge clk);
      held_cycles = out_valid && out_last ? held_cycles + 1 : 0;
      if (cycle - last_beat_cycle > STALL_LIMIT)
        stop($sformatf("%s: the trailer was not offered", what));
    end
    reg_read(ADDR_BLOCK_COUNT, count_before);
    @(posedge clk);
    fork
      core_reset(6, RESET_CLK_CYCLES, 1'b0);
      begin
        @(negedge clk);
        stall_from = -1;
      end
    join
    if (trailer_taken_cycle != reset_fall_cycle + 1)
      fail($sformatf("%s: the trailer was taken on edge E%0d", what, trailer_taken_cycle - reset_fall_cycle + 1));
    reg_expect(ADDR_BLOCK_COUNT, count_before + 1, what);
    $display("%s: trailer taken on edge E%0d, BLOCK_COUNT %0d before it (cycle %0d)", what,
             trailer_taken_cycle - reset_fall_cycle + 1, count_before, cycle);
  endtask

  // A ring header with restart, then a beat with nbr_last that is taken on E2
  task automatic short_ring_on_second_edge();
    string what = "core_reset: ring ending on its second beat on E2";
    reg_expect(ADDR_STATUS, 32'h0, {what, ": RING_ERROR before the ring"}, 32'h1 << RING_ERROR);
    offer_beat(PORT_RING);
    wait_until({what, ": header"}, 1000, ring_pos, seg_ring_start[6] + 1);
    settle();
    fork
      core_reset(-1, RESET_CLK_CYCLES);
      begin
        @(negedge clk);
        offer_beat(PORT_RING);
      end
    join
    if (ring_pos != seg_ring_end[6] || taken_cycle[PORT_RING] != reset_fall_cycle + 1)
      fail($sformatf("%s: the last beat was taken on edge E%0d", what, taken_cycle[PORT_RING] - reset_fall_cycle + 1));
    reg_expect(ADDR_STATUS, 32'h1 << RING_ERROR, what, 32'h1 << RING_ERROR);
    reg_write(ADDR_STATUS, 32'h1 << RING_ERROR);
    $display("%s: last beat taken on edge E%0d (cycle %0d)", what, taken_cycle[PORT_RING] - reset_fall_cycle + 1, cycle);
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] lanes;
    bit done;
    load_case("reg_reset");
    initial_reset();
    reg_read(ADDR_LANES, lanes);
    open_segment(0);
    wait_until("reg_reset: first output beat", 30000, out_pos, 1);

    // Reset in the write response phase, then reads from the first cycle after it
    write_taken = 1'b0;
    response_delay = 10;
    fork
      axi_write(ADDR_BIAS, 32'h0777, done);
      begin
        wait (write_taken);
        axi_reset(RESET_AXI_CYCLES);
      end
    join
    response_delay = 0;
    id_at_release("reg_reset");
    @(posedge axi_clk);
    reg_expect(ADDR_BIAS, 32'h10, "reg_reset: BIAS after a reset in mid write");
    reg_expect(ADDR_CONTROL, 32'h0, "reg_reset: CONTROL after reset");
    reg_expect(ADDR_LANES, lanes, "reg_reset: LANES after reset");
    wait_output(0);

    // Reset in the read data phase, then a write in the first cycle after it
    open_segment(1);
    wait_until("reg_reset: output of the second part", 30000, out_pos, seg_out_start[1] + 30);
    read_taken = 1'b0;
    response_delay = 10;
    fork
      axi_read(ADDR_STATUS, data, done);
      begin
        wait (read_taken);
        axi_reset(RESET_AXI_CYCLES + 2);
      end
    join
    response_delay = 0;
    @(posedge axi_clk);
    reg_write(ADDR_BIAS, 32'h10);
    reg_expect(ADDR_BIAS, 32'h10, "reg_reset: BIAS written after a reset in mid read");
    reg_expect(ADDR_ID, ID_VALUE, "reg_reset: ID after a reset in mid read");
    wait_output(1);
    expect_idle("reg_reset");

    trailer_in_register_reset();
  endtask

  // The first part is sent again with the inputs of its first block alone, and that block's trailer waits for
  // out_ready. out_ready rises so that the trailer is taken on A4, while the register reset acts, and the block
  // must still leave flight, so that the core reads idle and takes a BIST start.
  task automatic trailer_in_register_reset();
    string what = "reg_reset: trailer taken on A4";
    logic [31:0] first_count;
    logic [31:0] second_count;
    int held_cycles = 0;
    int outcome;
    longint first_running;

    // First block held at its trailer
    point_at(0);
    close_streams();
    out_end = seg_out_start[0] + BLOCK_BEATS;
    stall_from = seg_out_start[0] + BLOCK_BEATS - 1;
    reg_write(ADDR_BIAS, {16'h0, seg_bias_write[0][15:0]});
    desc_end = desc_pos + 4;
    ring_end = ring_pos + 9;
    fill_end = fill_pos + 6 * SLICE_BEATS;
    last_beat_cycle = cycle;
    wait_until({what, ": first block up to its trailer"}, 30000, out_pos, stall_from);
    while (held_cycles < 16) begin
      @(posedge clk);
      held_cycles = out_valid && out_last ? held_cycles + 1 : 0;
      if (cycle - last_beat_cycle > STALL_LIMIT)
        stop($sformatf("%s: the trailer was not offered", what));
    end
    if (desc_valid || nbr_valid || fill_valid || desc_pos != desc_end || ring_pos != ring_end || fill_pos != fill_end)
      stop($sformatf("%s: inputs of the block still waiting (descriptor %0d, ring %0d, fill %0d beats left)", what,
                     desc_end - desc_pos, ring_end - ring_pos, fill_end - fill_pos));

    // Register reset around the trailer
    fork
      axi_reset(RESET_AXI_CYCLES);
      begin
        wait (axi_low_edges == 2);
        repeat (2) @(posedge clk);
        @(negedge clk);
        stall_from = -1;
      end
    join
    if (trailer_taken_cycle != axi_fall_cycle + 6)
      fail($sformatf("%s: the trailer was taken %0d clk edges after A2, expected 4", what,
                     trailer_taken_cycle - axi_fall_cycle - 2));

    // Idle core after the release
    wait (axi_high_edges >= 2);
    repeat (50) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS.BUSY after the release"}, 32'h1 << BUSY);
    reg_read(ADDR_BUSY_CYCLES, first_count);
    repeat (200) @(posedge clk);
    reg_read(ADDR_BUSY_CYCLES, second_count);
    if (second_count !== first_count)
      fail($sformatf("%s: BUSY_CYCLES went from %0d to %0d over 200 cycles with the core empty", what, first_count,
                     second_count));

    // BIST start on the idle core
    // A refused start leaves the core counting a block in flight, which only a core reset clears, so one is given
    // to keep the rest of the run checkable.
    reg_write(ADDR_CONTROL, 32'h1);
    bist_outcome({what, ": BIST start after the release"}, outcome, first_running);
    if (outcome != OUTCOME_RAN) begin
      fail($sformatf("%s: the BIST start after the release %s, expected it to run", what, outcome_name(outcome)));
      core_reset(-1, RESET_CLK_CYCLES);
    end
    $display("%s: trailer taken %0d clk edges after A2, the BIST start %s (cycle %0d)", what,
             trailer_taken_cycle - axi_fall_cycle - 2, outcome_name(outcome), cycle);

    // First part sent again in whole
    reg_write(ADDR_STATUS, (32'h1 << BIST_DONE) | (32'h1 << BIST_REFUSED));
    point_at(0);
    close_streams();
    open_segment(0);
    wait_output(0);
    expect_idle(what);
  endtask

  task automatic test_both_resets();
    int wait_cycles = $urandom_range(3000, 400);
    load_case("both_resets");
    initial_reset();
    desc_gap = 20;
    ring_gap = 20;
    fill_gap = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    open_segment(0);
    repeat (wait_cycles) @(posedge clk);
    $display("both resets at cycle %0d, %0d output beats checked", cycle, out_pos);

    // Both at their minimum lengths, released on the same edge
    @(posedge axi_clk);
    desc_gap = 0;
    ring_gap = 0;
    fill_gap = 0;
    fork
      core_reset(1, RESET_CLK_CYCLES, 1'b0);
      axi_reset(RESET_AXI_CYCLES);
    join
    id_at_release("both_resets");
    @(posedge axi_clk);
    reg_expect(ADDR_STATUS, 32'h0, "both_resets: STATUS", STATUS_DEFINED & ~(32'h1 << SYNC_WAIT));
    reg_expect(ADDR_BLOCK_COUNT, 32'h0, "both_resets: BLOCK_COUNT");
    reg_expect(ADDR_BUSY_CYCLES, 32'h0, "both_resets: BUSY_CYCLES");
    reg_expect(ADDR_BIAS, 32'h10, "both_resets: BIAS");
    open_segment(1);
    wait_output(1);
    expect_idle("both_resets", seg_out_end[1] / BLOCK_BEATS - seg_out_start[1] / BLOCK_BEATS);
  endtask

  task automatic test_toggle_resets();
    logic [31:0] status;
    longint cycles;
    bit done;
    load_case("toggle_resets");
    initial_reset();
    bist_run("toggle_resets: first BIST", status, cycles);
    reg_write(ADDR_STATUS, 32'h1 << BIST_DONE);

    // Each reset alone on either clk edge of the axi_clk cycle that takes a register write
    for (int kind = 0; kind < 2; kind++) begin
      for (int phase = 0; phase < 2; phase++) begin
        write_taken = 1'b0;
        fork
          axi_write(ADDR_BIAS, 32'h40 + 2 * kind + phase, done);
          begin
            wait (write_taken);
            repeat (phase) @(posedge clk);
            if (kind == 0) begin
              core_reset(-1, RESET_CLK_CYCLES);
            end else begin
              axi_reset(RESET_AXI_CYCLES);
            end
          end
        join
        repeat (64) @(posedge clk);
        for (int look = 0; look < 3; look++) begin
          reg_expect(ADDR_STATUS, 32'h0, $sformatf("toggle_resets: %s reset alone at clk phase %0d",
                     kind == 0 ? "core" : "register", phase), (32'h1 << BIST_RUNNING) | (32'h1 << BIST_DONE) |
                     (32'h1 << BIST_REFUSED));
          repeat (100) @(posedge clk);
        end
        reg_expect(ADDR_ID, ID_VALUE, $sformatf("toggle_resets: ID after a %s reset alone at clk phase %0d",
                   kind == 0 ? "core" : "register", phase));
      end
    end
    reg_expect(ADDR_BIAS, 32'h10, "toggle_resets: BIAS after the register resets");

    // The streams were never restarted after the core resets, so the case starts with restart.
    open_segment(0);
    wait_output(0);
    expect_idle("toggle_resets");
    bist_run("toggle_resets: BIST after the resets", status, cycles);
    if (status[28:16] !== 13'h0)
      fail($sformatf("toggle_resets: BIST_FAIL %b", status[28:16]));

    // A core reset whose E2 is the clk edge on which a start command reaches the core
    reg_write(ADDR_STATUS, 32'h1 << BIST_DONE);
    start_met_by_reset();
    bist_run("toggle_resets: BIST after a refusal by a core reset", status, cycles);
  endtask

  // The write is taken on axi_clk edge N and rst_n falls just before it, so that E1 is N and E2 is N+1.
  task automatic start_met_by_reset();
    string what = "toggle_resets: start command reaching the core on E2";
    int edges;
    int outcome;
    longint first_running;
    fork
      reg_write(ADDR_CONTROL, 32'h1);
      begin
        write_armed(edges);
        if (edges < 2)
          stop($sformatf("%s: the write was seen %0d clk edge ahead, too late for the reset", what, edges));
        repeat (edges - 2) @(negedge clk);
        core_reset(-1, RESET_CLK_CYCLES);
      end
    join
    if (write_cycle != reset_fall_cycle)
      fail($sformatf("%s: the write was taken %0d clk edges after E1, expected on E1", what,
                     write_cycle - reset_fall_cycle));
    bist_outcome(what, outcome, first_running);
    if (outcome == OUTCOME_RAN)
      fail($sformatf("%s: the command ran the BIST, expected it to be refused", what));
    $display("%s: the command %s (cycle %0d)", what, outcome_name(outcome), cycle);
    reg_write(ADDR_STATUS, (32'h1 << BIST_DONE) | (32'h1 << BIST_REFUSED));
  endtask

  task automatic test_registers();
    logic [31:0] lanes;
    logic [31:0] old_bias;
    logic [31:0] status;
    logic [31:0] busy_cycles;
    logic [31:0] id_read;
    logic [11:0] unmapped [12] = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC,
                                   12'h038, 12'h058, 12'h098, 12'h118, 12'h218, 12'h418, 12'h818};
    bit write_done;
    bit read_done;
    longint edge_before;
    longint traffic_start;
    load_case("registers");
    initial_reset();

    // Reset values
    reg_expect(ADDR_CONTROL, 32'h0, "registers: CONTROL reset value");
    reg_expect(ADDR_BIAS, 32'h10, "registers: BIAS reset value");
    reg_expect(ADDR_STATUS, 32'h0, "registers: STATUS reset value", STATUS_DEFINED & ~(32'h1 << SYNC_WAIT));
    reg_expect(ADDR_STATUS, 32'h0, "registers: STATUS undefined bits", ~STATUS_DEFINED);
    reg_expect(ADDR_BLOCK_COUNT, 32'h0, "registers: BLOCK_COUNT reset value");
    reg_expect(ADDR_BUSY_CYCLES, 32'h0, "registers: BUSY_CYCLES reset value");
    reg_read(ADDR_LANES, lanes);
    if (lanes[4:0] < 7 || lanes[4:0] > 12 || lanes[31:5] !== '0)
      fail($sformatf("registers: LANES reads %h", lanes));
    reg_expect(ADDR_ID, ID_VALUE, "registers: ID");

    // BIAS, its minimum and the ignored strobes
    reg_write(ADDR_BIAS, 32'h1234);
    reg_expect(ADDR_BIAS, 32'h1234, "registers: BIAS");
    reg_write(ADDR_BIAS, 32'hFFFF_ABCD);
    reg_expect(ADDR_BIAS, 32'h0000_ABCD, "registers: BIAS upper bits");
    reg_write(ADDR_BIAS, 32'h0);
    reg_expect(ADDR_BIAS, 32'h1, "registers: BIAS after a write of 0");
    reg_write(ADDR_BIAS, 32'hFFFF);
    reg_expect(ADDR_BIAS, 32'hFFFF, "registers: BIAS maximum");
    reg_write(ADDR_BIAS, 32'h2222, 4'b0001);
    reg_expect(ADDR_BIAS, 32'h2222, "registers: BIAS written with one strobe");

    // ID after a write of its complement, and every other register unchanged
    // Bit 0 of the complement is set, so a write that reached CONTROL would start BIST.
    reg_write(ADDR_ID, ~ID_VALUE);
    reg_expect(ADDR_ID, ID_VALUE, "registers: ID after a write");
    reg_expect(ADDR_CONTROL, 32'h0, "registers: CONTROL after a write to ID");
    reg_expect(ADDR_BIAS, 32'h2222, "registers: BIAS after a write to ID");
    reg_expect(ADDR_STATUS, 32'h0, "registers: STATUS after a write to ID", STATUS_DEFINED & ~(32'h1 << SYNC_WAIT));
    reg_expect(ADDR_BLOCK_COUNT, 32'h0, "registers: BLOCK_COUNT after a write to ID");
    reg_expect(ADDR_BUSY_CYCLES, 32'h0, "registers: BUSY_CYCLES after a write to ID");
    reg_expect(ADDR_LANES, lanes, "registers: LANES after a write to ID");

    // Read-only registers and unmapped addresses
    // The last seven unmapped addresses are ID's address with one more address bit set.
    reg_write(ADDR_BLOCK_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_BUSY_CYCLES, 32'hFFFF_FFFF);
    reg_write(ADDR_LANES, 32'hFFFF_FFFF);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_BLOCK_COUNT, 32'h0, "registers: BLOCK_COUNT after a write");
    reg_expect(ADDR_BUSY_CYCLES, 32'h0, "registers: BUSY_CYCLES after a write");
    reg_expect(ADDR_LANES, lanes, "registers: LANES after a write");
    reg_expect(ADDR_CONTROL, 32'h0, "registers: CONTROL after a write of 0");
    reg_expect(ADDR_STATUS, 32'h0, "registers: STATUS after writing ones", STATUS_DEFINED & ~(32'h1 << SYNC_WAIT));
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0, "registers: unmapped address");
    end
    reg_expect(ADDR_BIAS, 32'h2222, "registers: BIAS after unmapped writes");
    reg_expect(ADDR_ID, ID_VALUE, "registers: ID after unmapped writes");

    // A write and a read of BIAS in the same cycle
    fork
      axi_write(ADDR_BIAS, 32'h0BAD, write_done);
      axi_read(ADDR_BIAS, old_bias, read_done);
    join
    if (!write_done || !read_done)
      fail("registers: write and read in the same cycle did not both complete");
    else if (old_bias !== 32'h2222)
      fail($sformatf("registers: a read in the write's cycle returned %h, expected the old 2222", old_bias));
    reg_expect(ADDR_BIAS, 32'h0BAD, "registers: BIAS after the same-cycle write");

    // A write and a read of ID taken on one edge
    // The write channel raises its readies one cycle after both valids, so the read is raised a cycle later.
    edge_before = axi_cycle;
    fork
      axi_write(ADDR_ID, ~ID_VALUE, write_done);
      begin
        @(posedge axi_clk);
        axi_read(ADDR_ID, id_read, read_done);
      end
    join
    if (!write_done || !read_done) begin
      fail("registers: a write and a read of ID in one cycle did not both complete");
    end else begin
      if (write_edge <= edge_before || write_edge != read_edge)
        fail($sformatf("registers: the write of ID was taken on axi_clk edge %0d and the read on %0d, expected one edge",
                       write_edge - edge_before, read_edge - edge_before));
      if (id_read !== ID_VALUE)
        fail($sformatf("registers: a read of ID beside a write returned %h, expected %h", id_read, ID_VALUE));
    end
    reg_expect(ADDR_ID, ID_VALUE, "registers: ID after the same-cycle write");
    reg_expect(ADDR_BIAS, 32'h0BAD, "registers: BIAS after the same-cycle write of ID");
    reg_write(ADDR_BIAS, 32'h10);

    // Traffic with a wrong ring header and a malformed descriptor
    traffic_start = cycle;
    open_segment(0);
    wait_until("registers: output of the first block", 30000, out_pos, 10);
    reg_expect(ADDR_STATUS, 32'h1 << BUSY, "registers: BUSY with a block in flight", 32'h1 << BUSY);
    wait_output(0);
    settle();
    status_read(status);
    if (status[6:0] !== 7'b011_0000)
      fail($sformatf("registers: STATUS %h after the traffic, expected DESC_ERROR and RING_ERROR alone", status));
    reg_expect(ADDR_BLOCK_COUNT, 32'd3, "registers: BLOCK_COUNT");
    reg_read(ADDR_BUSY_CYCLES, busy_cycles);
    if (busy_cycles < 300 || longint'(busy_cycles) > cycle - traffic_start)
      fail($sformatf("registers: BUSY_CYCLES %0d for traffic of %0d cycles", busy_cycles, cycle - traffic_start));

    // A write to ID with bits 5:4 set leaves DESC_ERROR and RING_ERROR
    reg_write(ADDR_ID, ~ID_VALUE);
    reg_expect(ADDR_STATUS, 32'h30, "registers: STATUS after a write to ID", 32'h7F);
    reg_expect(ADDR_BLOCK_COUNT, 32'd3, "registers: BLOCK_COUNT after a write to ID");
    reg_expect(ADDR_ID, ID_VALUE, "registers: ID after the traffic");

    // Write one to clear
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h30, "registers: STATUS after writing 0", 32'h7F);
    reg_write(ADDR_STATUS, 32'h1 << RING_ERROR);
    reg_expect(ADDR_STATUS, 32'h10, "registers: STATUS after clearing RING_ERROR", 32'h7F);
    reg_write(ADDR_STATUS, 32'h1 << DESC_ERROR);
    reg_expect(ADDR_STATUS, 32'h0, "registers: STATUS after clearing DESC_ERROR", STATUS_DEFINED);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    longint cycles;
    load_case("bist");
    initial_reset();

    // Idle core
    bist_run("bist: idle core", status, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    if (status[28:16] !== 13'h0)
      fail($sformatf("bist: BIST_FAIL %b on fault-free macros", status[28:16]));
    if (cycles < 2000 || cycles > 3500)
      fail($sformatf("bist: the run took %0d cycles, expected about 2600", cycles));
    reg_write(ADDR_STATUS, 32'h1 << BIST_DONE);
    reg_expect(ADDR_STATUS, 32'h0, "bist: STATUS after clearing BIST_DONE", 32'hE);

    // Refused in mid-traffic, output undisturbed
    open_segment(0);
    wait_until("bist: output of the second block", 30000, out_pos, BLOCK_BEATS + 11);
    reg_write(ADDR_CONTROL, 32'h1);
    for (int look = 0; look < 4; look++) begin
      reg_expect(ADDR_STATUS, 32'h1 << BIST_REFUSED, "bist: start in mid-traffic", 32'hE);
      repeat (50) @(posedge clk);
    end
    reg_write(ADDR_STATUS, 32'h1 << BIST_REFUSED);
    reg_expect(ADDR_STATUS, 32'h0, "bist: STATUS after clearing BIST_REFUSED", 32'hE);
    wait_output(0);
    expect_idle("bist: before the second run");

    // The block after a BIST run continues its row but must be taken as a new run
    bist_run("bist: second run", status, cycles, 1);
    if (status[28:16] !== 13'h0)
      fail($sformatf("bist: BIST_FAIL %b in the second run", status[28:16]));
    wait_output(1);
    expect_idle("bist: after the second run");
    reg_write(ADDR_STATUS, 32'h1 << BIST_DONE);

    // Refused after the last block has drained while the next run's slices are held
    // The first run is sent again. It starts a run, so its output does not depend on what came before.
    desc_end = seg_desc_start[0];
    ring_end = seg_ring_start[0];
    fill_end = seg_fill_start[0];
    out_end = seg_out_start[0];
    point_at(0);
    bist_refused_held("part of a slice", seg_fill_start[0] + 60);
    bist_refused_held("a whole slice of each reference", seg_fill_start[0] + 2 * SLICE_BEATS);
    open_segment(0);
    wait_output(0);
    expect_idle("bist: run after the refused starts", (seg_out_end[0] + seg_out_end[1]) / BLOCK_BEATS);

    // Start command against the first beat of a run on the edges around its arrival
    // N is the axi_clk edge that takes the write. The first run is sent again after each command.
    bist_race(PORT_FILL, 0);
    bist_race(PORT_FILL, 1);
    bist_race(PORT_FILL, 2);
    bist_race(PORT_DESC, 1);
    bist_race(PORT_DESC, 2);
    bist_race(PORT_RING, 1);
    bist_race(PORT_RING, 2);
  endtask

  // A beat taken on N or N+1, when the command reaches the core, makes the core busy, so the command is
  // refused. A beat offered later must wait until the BIST has ended. Either way the run comes out whole.
  task automatic bist_race(input int port, input int offset);
    string what = $sformatf("bist: %s beat offered for edge N+%0d", port_names[port], offset);
    int edges;
    int outcome;
    int expected;
    longint first_running;
    longint taken;
    bit done;

    // Idle core, every valid low
    point_at(0);
    close_streams();
    out_end = seg_out_end[0];
    taken_cycle[port] = -1;
    settle();

    fork
      reg_write(ADDR_CONTROL, 32'h1);
      begin
        write_armed(edges);
        if (edges + offset < 2)
          stop($sformatf("%s: the write was seen %0d clk edges ahead, too late to offer the beat", what, edges));
        repeat (edges + offset - 2) @(negedge clk);
        offer_beat(port);
      end
    join
    bist_outcome(what, outcome, first_running);

    // A beat held back by the command is taken as soon as the BIST has ended
    for (int wait_cycles = 0; wait_cycles < 200 && taken_cycle[port] < 0; wait_cycles++)
      @(posedge clk);
    taken = taken_cycle[port] < 0 ? -1 : taken_cycle[port] - write_cycle;
    if (taken < 0) begin
      fail($sformatf("%s: the beat was not taken (the command %s)", what, outcome_name(outcome)));
    end else begin
      expected = taken <= 1 ? OUTCOME_REFUSED : OUTCOME_RAN;
      if (offset <= 1 && taken != offset)
        fail($sformatf("%s: the beat was taken on edge N+%0d", what, taken));
      if (outcome != OUTCOME_NONE && outcome != expected)
        fail($sformatf("%s: the beat was taken on edge N+%0d and the command %s, expected it to be %s", what,
                       taken, outcome_name(outcome), expected_name(expected)));
      else if (outcome == OUTCOME_RAN && taken_cycle[port] <= first_running)
        fail($sformatf("%s: the beat was taken on edge N+%0d, before BIST_RUNNING was read", what, taken));
    end
    $display("%s: taken on edge N+%0d, the command %s (cycle %0d)", what, taken, outcome_name(outcome), cycle);

    // The run after the command
    open_segment_ends(0);
    output_within(what, 0, 20000, done);
    if (!done)
      recover(what, 0);
    reg_write(ADDR_STATUS, (32'h1 << BIST_DONE) | (32'h1 << BIST_REFUSED));
    expect_idle(what);
  endtask

  task automatic bist_refused_held(input string what, input int fill_target);
    logic [31:0] status;
    fill_end = fill_target;
    wait_until($sformatf("bist: %s of the next run taken", what), 30000, fill_pos, fill_target);
    settle();
    reg_write(ADDR_CONTROL, 32'h1);
    for (int look = 0; look < 4; look++) begin
      status_read(status);
      if (!status[BIST_REFUSED] || status[BIST_RUNNING] || status[BIST_DONE])
        fail($sformatf("bist: a start after the run drained, with %s of the next run held (%0d fill beats), was not refused (STATUS %h)",
                       what, fill_pos - seg_fill_start[0], status));
      repeat (50) @(posedge clk);
    end
    $display("bist: start with %s of the next run held (%0d fill beats) checked at cycle %0d", what,
             fill_pos - seg_fill_start[0], cycle);
    reg_write(ADDR_STATUS, 32'h1 << BIST_REFUSED);
    reg_expect(ADDR_STATUS, 32'h0, $sformatf("bist: STATUS after clearing BIST_REFUSED, %s held", what), 32'hE);
  endtask

  task automatic test_bist_fault();
    logic [31:0] status;
    longint cycles;
    int fail_bit = -1;
    string memory;
    if (!$value$plusargs("stuck_mem=%s", memory) || !$value$plusargs("fail_bit=%d", fail_bit))
      stop("bist_fault needs +stuck_mem and +fail_bit");
    initial_reset();
    bist_run("bist_fault", status, cycles);
    $display("bist_fault: stuck bit in '%s', BIST_FAIL %b", memory, status[28:16]);
    if (status[28:16] !== 13'h1 << fail_bit)
      fail($sformatf("bist_fault: BIST_FAIL %b, expected bit %0d alone", status[28:16], fail_bit));

    // The result is kept through a core reset and through writes to STATUS
    core_reset(-1, RESET_CLK_CYCLES);
    reg_expect(ADDR_STATUS, 32'h1 << (16 + fail_bit), "bist_fault: BIST_FAIL after a core reset alone", 32'h1FFF_0000);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h1 << (16 + fail_bit), "bist_fault: BIST_FAIL after writing ones to STATUS",
               32'h1FFF_0000);

    // A register reset alone clears it
    reg_write(ADDR_STATUS, 32'h1 << BIST_DONE);
    bist_run("bist_fault: second run", status, cycles);
    if (status[28:16] !== 13'h1 << fail_bit)
      fail($sformatf("bist_fault: BIST_FAIL %b in the second run, expected bit %0d alone", status[28:16], fail_bit));
    axi_reset(RESET_AXI_CYCLES);
    @(posedge axi_clk);
    reg_expect(ADDR_STATUS, 32'h0, "bist_fault: STATUS after a register reset alone", STATUS_DEFINED & ~(32'h1 << SYNC_WAIT));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    for (int index = 0; index < OUT_DEPTH / BLOCK_BEATS; index++)
      trailer_cycle[index] = 0;
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "backpressure": test_backpressure();
      "edges": test_edges();
      "weights": test_weights();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "toggle_resets": test_toggle_resets();
      "registers": test_registers();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      default: stop($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (10) @(posedge clk);
    $display("%s: %0d output beats checked in %0d cycles", test_name, out_pos, cycle);
    if (errors != 0 || stopped) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
