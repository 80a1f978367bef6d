// ============================================================================
// reset_sync.sv : reset synchronizer, synchronous assert and release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  // Assertion is synchronized too, so that the ports change only on a clock
  // edge when a neighbour that is still running samples them.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_async;
    stage2 <= stage1;
  end

  assign rst = stage2 & ~test_mode;

endmodule
