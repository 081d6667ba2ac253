// ============================================================================
// fakeram7_64x28.sv : behavioural model of the baseline table SRAM
// ============================================================================

// Written from the macro's LEF pins. A read returns the word on rd_out after
// the clock edge and holds it until the next read; a write leaves rd_out as
// it was.
module fakeram7_64x28 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [27:0]  wd_in,
  output logic [27:0]  rd_out
);

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
