// ============================================================================
// xacc_queue.sv : update port register and out-of-order receive queue
// ============================================================================

module xacc_queue
  import xeng_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             up_valid,
  output logic             up_ready,
  input  update_t          up_data,

  input  logic [BANKS-1:0] open_next,
  input  logic [BANKS-1:0] open_record_next,

  output logic [BANKS-1:0] offer_bank,
  output logic             offer_record,
  output logic             offer_first,
  output logic [7:0]       offer_row,
  output logic [27:0]      offer_sum,
  output logic [24:0]      offer_meta,
  input  logic             granted,

  output logic             holding
);

  // Seven stored entries and the port register, which is always the youngest
  localparam int         STORE          = 7;
  localparam int         DEPTH          = STORE + 1;
  localparam int         PAIRS          = STORE * (STORE - 1) / 2;
  localparam int         READY_LIMIT    = DEPTH - 4;
  localparam logic [3:0] ANTENNA_OFFSET = 4'(2 * PORT);

  typedef struct packed {
    logic [BANKS-1:0] bank;
    logic             record;
    logic             first;
    logic [7:0]       row;
    logic [27:0]      sum;
    logic [24:0]      meta;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // Bit of the pair (i, j), i < j, in the pair vectors
  function automatic int pair(input int i, input int j);
    return i * STORE - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic             port_clk;
  update_t          port_word;
  logic             arrived;
  logic             held;
  logic             port_valid;
  logic [3:0]       antenna_i;
  logic [3:0]       antenna_j;
  logic [BANKS-1:0] port_bank;
  entry_t           port_entry;

  logic [STORE-1:0] entry_clk;
  entry_t           entry        [STORE];
  logic [BANKS-1:0] entry_bank   [STORE];
  logic             entry_record [STORE];
  logic [STORE-1:0] valid;
  logic [PAIRS-1:0] earlier;
  logic [PAIRS-1:0] same_bank;
  logic [2:0]       count;

  logic [STORE-1:0] port_same;
  logic [BANKS-1:0] held_banks;
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_open_record;
  logic [STORE-1:0] free;
  logic [STORE-1:0] write_select;
  logic             room;
  logic             store;

  entry_t           candidate        [DEPTH];
  logic [BANKS-1:0] candidate_bank   [DEPTH];
  logic             candidate_record [DEPTH];
  logic [DEPTH-1:0] present;
  logic [DEPTH-1:0] older [DEPTH];
  logic [STORE-1:0] ahead [STORE];
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] open;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] pick;
  entry_t           offer;

  logic             port_taken;
  logic [STORE-1:0] valid_kept;
  logic [STORE-1:0] valid_left;
  logic [2:0]       count_kept;
  logic [2:0]       count_left;
  logic             ready_kept;
  logic             ready_left;

  // Port register
  xeng_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (up_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= up_data;
  end

  assign port_valid = arrived | held;

  // Bank decode and array antennas
  assign antenna_i = {port_word.ant_i_code[1], 2'b00, port_word.ant_i_code[0]} + ANTENNA_OFFSET;
  assign antenna_j = port_word.ant_j + ANTENNA_OFFSET;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      port_bank[b] = (port_word.bin[10:8] == 3'(b));
    end
  end

  always_comb begin
    port_entry.bank   = port_bank;
    port_entry.record = port_word.first & port_word.ret;
    port_entry.first  = port_word.first;
    port_entry.row    = port_word.bin[7:0];
    port_entry.sum    = {port_word.re, port_word.im};
    port_entry.meta   = {port_word.period, port_word.flush, antenna_i, antenna_j};
  end

  // Stored entries
  // The port word is written to the first free entry whether or not it is
  // granted, and only its valid bit follows the grant. This keeps the grant
  // off the clock-gate enables.
  always_comb begin
    for (int j = 0; j < STORE; j++) begin
      port_same[j] = |(entry_bank[j] & port_bank);
    end
  end

  assign free = ~valid;
  assign room = |free;
  assign store = port_valid & room;
  assign write_select = free & ~(free - STORE'(1));

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    entry_t stored;

    xeng_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= port_entry;
    end

    assign entry[i]        = stored;
    assign entry_bank[i]   = stored.bank;
    assign entry_record[i] = stored.record;
  end

  // Age and bank of every pair of entries, set when either is written
  for (genvar i = 0; i < STORE - 1; i++) begin : g_row
    for (genvar j = i + 1; j < STORE; j++) begin : g_pair
      logic first_older;
      logic same;

      always_ff @(posedge clk) begin
        if (store & write_select[j]) begin
          first_older <= 1'b1;
          same        <= port_same[i];
        end else if (store & write_select[i]) begin
          first_older <= 1'b0;
          same        <= port_same[j];
        end
      end

      assign earlier[pair(i, j)]   = first_older;
      assign same_bank[pair(i, j)] = same;
    end
  end

  // Candidates, port word last
  always_comb begin
    for (int i = 0; i < STORE; i++) begin
      candidate[i]        = entry[i];
      candidate_bank[i]   = entry_bank[i];
      candidate_record[i] = entry_record[i];
      present[i]          = valid[i];
    end
    candidate[STORE]        = port_entry;
    candidate_bank[STORE]   = port_bank;
    candidate_record[STORE] = port_entry.record;
    present[STORE]          = port_valid;
  end

  // older[i][j]: j is older than i
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j == i || j == STORE) begin
          older[i][j] = 1'b0;
        end else if (i == STORE) begin
          older[i][j] = 1'b1;
        end else if (j < i) begin
          older[i][j] = earlier[pair(j, i)];
        end else begin
          older[i][j] = !earlier[pair(i, j)];
        end
      end
    end
  end

  // ahead[i][j]: stored entry j is older than i and for the same bank
  always_comb begin
    for (int i = 0; i < STORE; i++) begin
      for (int j = 0; j < STORE; j++) begin
        if (j == i) begin
          ahead[i][j] = 1'b0;
        end else if (j < i) begin
          ahead[i][j] = earlier[pair(j, i)] & same_bank[pair(j, i)];
        end else begin
          ahead[i][j] = !earlier[pair(i, j)] & same_bank[pair(i, j)];
        end
      end
    end
  end

  // Bank availability
  // Every port keeps its own copy of the arbiters' open bits, so that the
  // start of the allocation path sees a short local net.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_open        <= '1;
      bank_open_record <= '1;
    end else begin
      bank_open        <= open_next;
      bank_open_record <= open_record_next;
    end
  end

  // Banks held in the stored entries, which block the port word
  always_comb begin
    held_banks = '0;
    for (int j = 0; j < STORE; j++) begin
      held_banks = held_banks | (entry_bank[j] & {BANKS{valid[j]}});
    end
  end

  // Eligible entries: first of their bank, bank open, record slot free
  always_comb begin
    for (int i = 0; i < STORE; i++) begin
      blocked[i] = |(ahead[i] & valid);
    end
    blocked[STORE] = |(held_banks & port_bank);
    for (int i = 0; i < DEPTH; i++) begin
      if (candidate_record[i]) begin
        open[i] = |(candidate_bank[i] & bank_open_record);
      end else begin
        open[i] = |(candidate_bank[i] & bank_open);
      end
      eligible[i] = present[i] & !blocked[i] & open[i];
    end
  end

  // Oldest eligible entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = eligible[i] & !(|(older[i] & eligible));
    end
  end

  // Offer
  always_comb begin
    offer = '0;
    for (int i = 0; i < DEPTH; i++) begin
      offer = offer | (candidate[i] & {ENTRY_BITS{pick[i]}});
    end
  end

  assign offer_bank   = offer.bank;
  assign offer_record = offer.record;
  assign offer_first  = offer.first;
  assign offer_row    = offer.row;
  assign offer_sum    = offer.sum;
  assign offer_meta   = offer.meta;
  assign holding      = |present;

  // Queue control
  // The next state is formed for a cycle with and without a grant, and the
  // late grant only selects between the two.
  assign port_taken = granted & pick[STORE];
  assign valid_kept = valid | (write_select & {STORE{store}});
  assign valid_left = (valid & ~pick[STORE-1:0]) | (write_select & {STORE{store & !pick[STORE]}});
  assign count_kept = count + 3'(store);
  assign count_left = (pick[STORE] | store) ? count : count - 3'd1;

  // Ready needs four free places after this cycle, so at most four stored
  // entries. The sender's valid flop follows its registered copy of ready,
  // so four more words can arrive once ready falls.
  assign ready_kept = (count_kept <= 3'(READY_LIMIT));
  assign ready_left = (count_left <= 3'(READY_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived  <= 1'b0;
      held     <= 1'b0;
      valid    <= '0;
      count    <= '0;
      up_ready <= 1'b0;
    end else begin
      arrived  <= up_valid;
      held     <= port_valid & !room & !port_taken;
      valid    <= granted ? valid_left : valid_kept;
      count    <= granted ? count_left : count_kept;
      up_ready <= granted ? ready_left : ready_kept;
    end
  end

  // Protocol checks
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(up_valid && port_valid && !room && !port_taken));

  grant_unoffered: assert property (@(posedge clk) disable iff (!rst_n)
    !(granted && !(|pick)));

  one_offer: assert property (@(posedge clk) disable iff (!rst_n)
    (pick & (pick - DEPTH'(1))) == '0);

  count_valid: assert property (@(posedge clk) disable iff (!rst_n)
    count == 3'($countones(valid)));

  ready_rule: assert property (@(posedge clk) disable iff (!rst_n)
    !(up_ready && (count > 3'(READY_LIMIT))));

endmodule
