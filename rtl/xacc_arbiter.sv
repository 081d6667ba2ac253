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
  output logic             open_next,
  output logic             open_record_next,

  input  logic             record_sent,
  output logic             reserved
);

  localparam int         RECORD_SLOTS = 12;
  localparam logic [3:0] LAST_SLOT    = 4'(RECORD_SLOTS);
  localparam logic [3:0] SECOND_LAST  = 4'(RECORD_SLOTS - 1);

  logic [3:1]       granted_ago;
  logic [3:0]       slots_reserved;
  logic             granted;
  logic             granted_record;
  logic             slot_free_next;
  logic [3:0]       reserved_without;
  logic [3:0]       reserved_with;

  // Fixed priority: the lowest-numbered port that offers an entry takes the
  // grant. No state of earlier grants enters the choice, so the order of a
  // table's grants depends only on the offers of this cycle. Requests come
  // only from ports that saw this bank open, so the grant needs no gap or
  // slot check of its own.
  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      grant[k] = request[k] & !(|(request & ((TILES'(1) << k) - TILES'(1))));
    end
  end

  assign granted        = |request;
  assign granted_record = |(grant & record);

  // Bank availability for the next cycle
  // A grant is refused one and three cycles after the previous one. A slot
  // stays free while fewer than RECORD_SLOTS are reserved.
  assign open_next        = !granted & !granted_ago[2];
  assign open_record_next = open_next & slot_free_next;

  always_comb begin
    case (slots_reserved)
      LAST_SLOT:   slot_free_next = record_sent;
      SECOND_LAST: slot_free_next = !granted_record | record_sent;
      default:     slot_free_next = 1'b1;
    endcase
  end

  // Reservation count, with the late grant selecting last
  assign reserved_without = slots_reserved - 4'(record_sent);
  assign reserved_with    = slots_reserved + 4'(!record_sent);

  // Arbiter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_ago    <= '0;
      slots_reserved <= '0;
    end else begin
      granted_ago <= {granted_ago[2:1], granted};
      slots_reserved <= granted_record ? reserved_with : reserved_without;
    end
  end

  assign reserved = (slots_reserved != '0);

  // Protocol checks
  gap_rule: assert property (@(posedge clk) disable iff (!rst_n)
    !(granted && (granted_ago[1] || granted_ago[3])));

  reservation: assert property (@(posedge clk) disable iff (!rst_n)
    !(granted_record && slots_reserved == LAST_SLOT));

  release_unreserved: assert property (@(posedge clk) disable iff (!rst_n)
    !(record_sent && !reserved));

endmodule
