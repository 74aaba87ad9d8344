// Behavioural model of the kit's 64x28 single-port SRAM macro.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] mem [0:63];

  // PLANTED FAULT
  // +stuck_mem=TEXT picks every instance whose path contains TEXT, and the
  // bit is forced both when a word is stored and when it is read.
  string target;
  string path;
  bit    stuck = 1'b0;
  int    stuck_addr = 0;
  int    stuck_bit = 0;
  int    stuck_value = 0;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("stuck_mem=%s", target)) begin
      for (int start = 0; start + target.len() <= path.len(); start++) begin
        if (target.len() > 0 && path.substr(start, start + target.len() - 1) == target)
          stuck = 1'b1;
      end
    end
    if (stuck) begin
      void'($value$plusargs("stuck_addr=%d", stuck_addr));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      if (stuck_addr < 0 || stuck_addr >= 64 || stuck_bit < 0 || stuck_bit >= 28)
        $fatal(1, "%s: stuck bit %0d of word %0d lies outside the array", path, stuck_bit, stuck_addr);
      $display("%s: bit %0d of word %0d stuck at %0d", path, stuck_bit, stuck_addr, stuck_value);
    end
  end

  function automatic logic [27:0] apply_stuck(logic [27:0] word, logic [5:0] address);
    logic [27:0] result;
    result = word;
    if (stuck && int'(address) == stuck_addr)
      result[stuck_bit] = stuck_value[0];
    return result;
  endfunction

  // ACCESS
  // An unknown enable, or an unknown address on a write, fills the whole
  // array with X.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= apply_stuck(mem[addr_in], addr_in);
      if (we_in)
        mem[addr_in] <= apply_stuck(wd_in, addr_in);
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 64; word++)
          mem[word] <= 'x;
      end
    end
  end

endmodule
