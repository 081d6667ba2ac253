// ============================================================================
// xtile_pick.sv : oldest waiting entry and its bank
// ============================================================================

module xtile_pick #(
  parameter int WIDTH = 17
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [WIDTH-1:0][2:0] bank,
  output logic [WIDTH-1:0]      grant,
  output logic                  any,
  output logic [2:0]            grant_bank
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int SIZE   = 1 << LEVELS;

  xtile_oldest #(
    .WIDTH (WIDTH)
  ) u_oldest (
    .request (request),
    .grant   (grant),
    .any     (any)
  );

  // Bank of the granted entry, built as a tree beside the grant so that it
  // is ready at the same depth. Each level folds pairs into the lower half.
  logic [SIZE-1:0] node_any;
  logic [2:0]      node_bank [SIZE];

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      node_any[i]  = (i < WIDTH) ? request[i] : 1'b0;
      node_bank[i] = (i < WIDTH) ? bank[i] : '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < SIZE / 2; i++) begin
        if (i < (SIZE >> level)) begin
          node_bank[i] = node_any[2*i] ? node_bank[2*i] : node_bank[2*i+1];
          node_any[i]  = node_any[2*i] || node_any[2*i+1];
        end
      end
    end
  end

  assign grant_bank = node_bank[0];

endmodule
