// ============================================================================
// ICGx2_ASAP7_75t_SL.v : simulation model of the kit's clock gate cell, SL threshold
// ============================================================================

// Written from the cell's Liberty function for the project's own simulations;
// signoff uses its own cell models.
module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
