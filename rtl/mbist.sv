// March C- memory BIST over all thirteen macros in parallel.
module mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         axi_rst,
  input  logic         bist_toggle,
  input  logic         idle,
  output logic         bist_hold,          // a command waits for its decision
  output logic         bist_active,
  output logic         bist_done_pulse,
  output logic         bist_refused_pulse,
  output logic [12:0]  bist_fail,

  // WINDOW BANKS
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [63:0]  bank_wdata,
  input  logic [511:0] bank_rdata,

  // ACCUMULATORS
  output logic         acc_ren,
  output logic [5:0]   acc_raddr,
  output logic         acc_wen,
  output logic [5:0]   acc_waddr,
  output logic [63:0]  acc_wdata,
  input  logic [191:0] acc_rdata,

  // VECTOR AND COST STORES
  output logic         vec_ce,
  output logic         vec_we,
  output logic [5:0]   vec_addr,
  output logic [27:0]  vec_wdata,
  input  logic [55:0]  vec_rdata
);

  // START COMMAND
  // The core copy of the toggle follows it during either reset, so a reset
  // of one side alone never looks like a command.
  logic toggle_seen;
  logic start;

  always_ff @(posedge clk) begin
    if (rst || axi_rst) begin
      toggle_seen <= bist_toggle;
      start <= 1'b0;
    end
    else begin
      toggle_seen <= bist_toggle;
      start <= toggle_seen != bist_toggle;
    end
  end

  // MARCH SEQUENCE
  // Element 0 is up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0) and 5 up(r0). The 64-word macros take part only while the
  // shared counter is below 64, so each still sees every element in its own
  // address order.
  logic       running;
  logic [2:0] element;
  logic       second_op;                  // write half of a read-write pair
  logic [7:0] address;

  logic       pair_element;
  logic       descending;
  logic       op_write;
  logic       last_address;
  logic       address_done;
  logic       small_range;
  logic       sequence_end;
  logic       finish_compare;

  assign pair_element = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign op_write = element == 3'd0 || second_op;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign address_done = !pair_element || second_op;
  assign small_range = address[7:6] == 2'b00;
  assign sequence_end = address_done && last_address && element == 3'd5;

  // DECISION
  // The command is decided on the edge after it arrives. Every stream ready
  // is low in the cycle before that edge, so no beat is taken on it, and idle
  // counts the beats taken on the edge before. A command while BIST runs is
  // ignored, and one that a core reset meets before its decision is refused.
  assign bist_hold = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      running <= 1'b0;
    end
    else begin
      if (start && !bist_active && idle) begin
        bist_active <= 1'b1;
        running <= 1'b1;
      end
      if (running && sequence_end)
        running <= 1'b0;
      if (finish_compare)
        bist_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end
    else if (!address_done) begin
      second_op <= 1'b1;
    end
    else begin
      second_op <= 1'b0;
      if (!last_address)
        address <= descending ? address - 8'd1 : address + 8'd1;
      else begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end
    end
  end

  // MACRO PORTS
  // The accumulators take the read and the write of a pair in separate
  // cycles like the banks, so a read never meets a write of its own word.
  logic issue_read;
  logic issue_small;
  logic issue_expect;
  logic issue_last;
  logic bank_value;
  logic small_value;
  logic [5:0] small_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
      acc_ren <= 1'b0;
      acc_wen <= 1'b0;
      vec_ce <= 1'b0;
      vec_we <= 1'b0;
      issue_read <= 1'b0;
      issue_small <= 1'b0;
      issue_last <= 1'b0;
    end
    else begin
      bank_ce <= running;
      bank_we <= running && op_write;
      acc_ren <= running && small_range && !op_write;
      acc_wen <= running && small_range && op_write;
      vec_ce <= running && small_range;
      vec_we <= running && small_range && op_write;
      issue_read <= running && !op_write;
      issue_small <= small_range;
      issue_last <= running && sequence_end;
    end
  end

  // Writes of elements 1 and 3 store ones and reads of elements 2 and 4
  // expect ones, so both follow bit 0 of the element.
  always_ff @(posedge clk) begin
    if (running) begin
      bank_addr <= address;
      small_address <= address[5:0];
      bank_value <= element[0];
      small_value <= element[0];
      issue_expect <= !element[0];
    end
  end

  assign bank_wdata = {64{bank_value}};
  assign acc_raddr = small_address;
  assign acc_waddr = small_address;
  assign acc_wdata = {64{small_value}};
  assign vec_addr = small_address;
  assign vec_wdata = {28{small_value}};

  // READ COMPARE
  // The macros return data in the cycle after the port registers, and the
  // compare is split at 16 bits so that only a short reduction follows the
  // macro clock-to-output.
  logic compare_read;
  logic compare_small;
  logic compare_expect;
  logic compare_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_read <= 1'b0;
      compare_last <= 1'b0;
    end
    else begin
      compare_read <= issue_read;
      compare_last <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    compare_small <= issue_small;
    compare_expect <= issue_expect;
  end

  logic [31:0] bank_mismatch;             // four 16-bit groups a bank
  logic [11:0] acc_mismatch;              // four 16-bit groups an accumulator
  logic [3:0]  vec_mismatch;              // two 14-bit groups a store

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_mismatch <= '0;
      acc_mismatch <= '0;
      vec_mismatch <= '0;
      finish_compare <= 1'b0;
    end
    else begin
      for (int group = 0; group < 32; group++)
        bank_mismatch[group] <= compare_read && (bank_rdata[16*group +: 16] != {16{compare_expect}});
      for (int group = 0; group < 12; group++)
        acc_mismatch[group] <= compare_read && compare_small && (acc_rdata[16*group +: 16] != {16{compare_expect}});
      for (int group = 0; group < 4; group++)
        vec_mismatch[group] <= compare_read && compare_small && (vec_rdata[14*group +: 14] != {14{compare_expect}});
      finish_compare <= compare_last;
    end
  end

  // RESULT
  // The result and the refusal pulse take the register reset only, so that
  // a core reset keeps the last run's result and a refusal on the edge where
  // a core reset starts to act still reaches STATUS. The end pulse takes no
  // reset: it follows finish_compare, which the core reset clears, so a run
  // that ends on that edge still sets BIST_DONE, and a register reset alone
  // never cuts the pulse that clears the streams after a run.
  always_ff @(posedge clk) begin
    bist_done_pulse <= finish_compare;
  end

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      bist_fail <= '0;
      bist_refused_pulse <= 1'b0;
    end
    else begin
      bist_refused_pulse <= start && !bist_active && (rst || !idle);
      if (start && !bist_active && idle && !rst) begin
        bist_fail <= '0;
      end
      else begin
        for (int bank = 0; bank < 8; bank++)
          bist_fail[bank] <= bist_fail[bank] || (bank_mismatch[4*bank +: 4] != 4'd0);
        for (int acc = 0; acc < 3; acc++)
          bist_fail[8 + acc] <= bist_fail[8 + acc] || (acc_mismatch[4*acc +: 4] != 4'd0);
        for (int store = 0; store < 2; store++)
          bist_fail[11 + store] <= bist_fail[11 + store] || (vec_mismatch[2*store +: 2] != 2'd0);
      end
    end
  end

endmodule
