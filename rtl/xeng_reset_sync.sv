// ============================================================================
// xeng_reset_sync.sv : reset synchronizer with synchronous release
// ============================================================================

module xeng_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // The kit's scan flip-flops have no asynchronous reset, so assertion is
  // synchronized too and takes two cycles.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
