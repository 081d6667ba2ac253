// ============================================================================
// xacc_queue.sv : update port register and receive queue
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

  output logic             head_valid,
  output logic [BANKS-1:0] head_request,
  output logic             head_record,
  output logic             head_first,
  output logic [7:0]       head_row,
  output logic [27:0]      head_sum,
  output logic [24:0]      head_meta,
  input  logic             pop
);

  localparam int         DEPTH          = 3;
  localparam logic [3:0] ANTENNA_OFFSET = 4'(2 * PORT);

  typedef struct packed {
    logic [BANKS-1:0] request;
    logic             record;
    logic             first;
    logic [7:0]       row;
    logic [27:0]      sum;
    logic [24:0]      meta;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  logic             port_clk;
  update_t          port_word;
  logic             arrived;
  logic             held;
  logic             port_valid;
  logic [3:0]       antenna_i;
  logic [3:0]       antenna_j;
  logic [BANKS-1:0] bank_select;
  entry_t           port_entry;

  logic [DEPTH-1:0] entry_clk;
  entry_t           entry [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [1:0]       count;
  logic             empty;
  entry_t           head;

  logic             pop_port;
  logic             pop_entry;
  logic             push;
  logic             hold;
  logic [1:0]       count_next;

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
  assign antenna_i = port_word.ant_i + ANTENNA_OFFSET;
  assign antenna_j = port_word.ant_j + ANTENNA_OFFSET;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = port_valid & (port_word.bin[10:8] == 3'(b));
    end
  end

  always_comb begin
    port_entry.request = bank_select;
    port_entry.record  = port_word.first & port_word.ret;
    port_entry.first   = port_word.first;
    port_entry.row     = port_word.bin[7:0];
    port_entry.sum     = {port_word.re, port_word.im};
    port_entry.meta    = {port_word.period, port_word.flush, antenna_i, antenna_j};
  end

  // Queue entries behind the port register
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    entry_t stored;

    xeng_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= port_entry;
    end

    assign entry[i] = stored;
  end

  // Head select, oldest first
  assign empty = (count == 2'd0);

  always_comb begin
    head = port_entry & {ENTRY_BITS{empty}};
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_BITS{read_select[i] & !empty}});
    end
  end

  assign head_valid   = port_valid | !empty;
  assign head_request = head.request;
  assign head_record  = head.record;
  assign head_first   = head.first;
  assign head_row     = head.row;
  assign head_sum     = head.sum;
  assign head_meta    = head.meta;

  // Queue control
  // The port word stays in the port register only while all three entries
  // stay full, and no new word can arrive then.
  assign pop_port   = pop & empty;
  assign pop_entry  = pop & !empty;
  assign push       = port_valid & !pop_port & ((count != 2'(DEPTH)) | pop_entry);
  assign hold       = port_valid & !pop_port & !push;
  assign count_next = count + 2'(push) - 2'(pop_entry);

  // Ready is raised only when no word is left after this cycle's pop, which
  // still meets the rule of three free entries. A sender whose valid flop
  // follows its ready copy puts four flops in the loop, and counting free
  // entries alone would then let a fifth word arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived      <= 1'b0;
      held         <= 1'b0;
      count        <= '0;
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      up_ready     <= 1'b0;
    end else begin
      arrived <= up_valid;
      held    <= hold;
      count   <= count_next;
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop_entry) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      up_ready <= (count_next == '0) & !hold;
    end
  end

  // Protocol checks
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(up_valid && hold));

  pop_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !head_valid));

endmodule
