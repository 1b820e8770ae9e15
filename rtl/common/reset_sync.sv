// Reset synchronizer for one clock domain, active-high output.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_sync
);

  logic stage1;
  logic stage2;

  // Assertion is synchronous too: the kit's scan flop has no clear, and the
  // raw port must reach nothing but the first stage.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // Scan bypass
  assign rst_sync = test_mode ? ~rst_n_async : ~stage2;

endmodule
