// ============================================================================
// xeng_counter.sv : 32-bit wrapping event counter
// ============================================================================

module xeng_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic counter_clk;

  // The gate stays open in reset so that the synchronous clear reaches the flops.
  xeng_clock_gate u_gate (
    .clk         (clk),
    .enable      (increment | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
