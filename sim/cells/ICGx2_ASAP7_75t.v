// ============================================================================
// ICGx2_ASAP7_75t.v : simulation models of the kit's clock gate cell
// ============================================================================

// Written from the cell's Liberty function for the project's own simulations;
// signoff uses its own cell models. The function is the same for the three
// threshold flavours, which timing repair may swap between.
`define XENG_ICG_MODEL(name) \
module name ( \
  output GCLK, \
  input  ENA, \
  input  SE, \
  input  CLK \
); \
  reg enable_latch; \
  always @(CLK or ENA or SE) begin \
    if (!CLK) begin \
      enable_latch = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`XENG_ICG_MODEL(ICGx2_ASAP7_75t_R)
`XENG_ICG_MODEL(ICGx2_ASAP7_75t_L)
`XENG_ICG_MODEL(ICGx2_ASAP7_75t_SL)

`undef XENG_ICG_MODEL
