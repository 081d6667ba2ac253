// ============================================================================
// xacc_arbiter.sv : bank arbiter with gap rule and record reservation
// ============================================================================

module xacc_arbiter
  import xeng_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [TILES-1:0] request,
  input  logic [TILES-1:0] record,
  output logic [TILES-1:0] grant,

  input  logic             record_sent,
  output logic             reserved
);

  localparam int SLOTS_BITS = 4;

  logic [3:1]            granted_ago;
  logic                  open;
  logic [SLOTS_BITS-1:0] slots_reserved;
  logic                  slot_free;
  logic [TILES-1:0]      eligible;
  logic [TILES-1:0]      after_last;
  logic [TILES-1:0]      masked;
  logic [TILES-1:0]      pick;
  logic [TILES-1:0]      lowest;
  logic                  granted;
  logic                  granted_record;

  // Gap rule
  assign open = !granted_ago[1] & !granted_ago[3];

  // Record slot check
  assign slot_free = !slots_reserved[SLOTS_BITS-1];
  assign eligible  = request & ~(record & {TILES{!slot_free}});

  // Round robin from the port after the last grant
  assign masked = eligible & after_last;
  assign pick   = (masked != '0) ? masked : eligible;

  always_comb begin
    lowest = '0;
    for (int k = TILES - 1; k >= 0; k--) begin
      if (pick[k]) begin
        lowest = TILES'(1) << k;
      end
    end
  end

  assign grant          = lowest & {TILES{open}};
  assign granted        = |grant;
  assign granted_record = |(grant & record);

  // Arbiter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_ago    <= '0;
      after_last     <= '1;
      slots_reserved <= '0;
    end else begin
      granted_ago <= {granted_ago[2:1], granted};
      if (granted) begin
        after_last <= ~(grant | (grant - TILES'(1)));
      end
      slots_reserved <= slots_reserved + SLOTS_BITS'(granted_record) - SLOTS_BITS'(record_sent);
    end
  end

  assign reserved = (slots_reserved != '0);

  // Protocol checks
  gap_rule: assert property (@(posedge clk) disable iff (!rst_n)
    !(granted && (granted_ago[1] || granted_ago[3])));

  reservation: assert property (@(posedge clk) disable iff (!rst_n)
    !(granted_record && !slot_free));

  release_unreserved: assert property (@(posedge clk) disable iff (!rst_n)
    !(record_sent && !reserved));

endmodule
