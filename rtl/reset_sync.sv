// Two-flop reset synchronizer with an active-high output.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst
);

  // The flops have no asynchronous clear, so the pin reaches no logic and no
  // port before it has been sampled twice, in assertion as in release.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // Scan modes hold the block out of reset
  assign rst = ~second_stage & ~test_mode;

endmodule
