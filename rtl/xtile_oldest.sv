// ============================================================================
// xtile_oldest.sv : lowest-index request as a prefix tree
// ============================================================================

module xtile_oldest #(
  parameter int WIDTH = 17
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  // prefix[level][i] is the OR of request[i - 2^level + 1 .. i]
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = request;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign prefix[level][i] = prefix[level-1][i] || prefix[level-1][i-SPAN];
      end else begin : g_pass
        assign prefix[level][i] = prefix[level-1][i];
      end
    end
  end

  assign grant[0] = request[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_grant
    assign grant[i] = request[i] && !prefix[LEVELS][i-1];
  end

  assign any = prefix[LEVELS][WIDTH-1];

endmodule
