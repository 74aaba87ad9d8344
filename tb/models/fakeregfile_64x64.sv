// Behavioural model of the kit's 64x64 register file with one read and one write port.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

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
      if (stuck_addr < 0 || stuck_addr >= 64 || stuck_bit < 0 || stuck_bit >= 64)
        $fatal(1, "%s: stuck bit %0d of word %0d lies outside the array", path, stuck_bit, stuck_addr);
      $display("%s: bit %0d of word %0d stuck at %0d", path, stuck_bit, stuck_addr, stuck_value);
    end
  end

  function automatic logic [63:0] apply_stuck(logic [63:0] word, logic [5:0] address);
    logic [63:0] result;
    result = word;
    if (stuck && int'(address) == stuck_addr)
      result[stuck_bit] = stuck_value[0];
    return result;
  endfunction

  // READ PORT
  // Both ports update with nonblocking assignments, so a read and a write of
  // one word on a shared clock edge return the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= apply_stuck(mem[raddr_in], raddr_in);
    else if (ren_in !== 1'b0)
      rdata_out <= 'x;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      mem[waddr_in] <= apply_stuck((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in), waddr_in);
    else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 64; word++)
        mem[word] <= 'x;
    end
  end

endmodule
