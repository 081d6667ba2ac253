// ============================================================================
// xeng_receive_queue.sv : four-entry receive queue of one record port
// ============================================================================

module xeng_receive_queue
  import xeng_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   rec_valid,
  output logic                   rec_ready,
  input  logic [PORT_RECORD_BITS-1:0] rec_data,

  output logic                   head_valid,
  input  logic                   pop,
  output logic [PORT_RECORD_BITS-1:0] taken_data
);

  localparam int DEPTH = 3;

  logic                   port_clk;
  logic                   port_load;
  logic                   port_valid;
  logic [PORT_RECORD_BITS-1:0] port_data;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic                   queue_empty;
  logic                   write;
  logic                   bypass;
  logic                   queue_pop;
  logic [DEPTH-1:0]       taken_slot;
  logic [PORT_RECORD_BITS-1:0] entries [DEPTH];

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // The port register is the first of the four entries. It holds its record
  // only while the three queue entries are full, and the credit rule then
  // guarantees that no further record is on its way.
  assign queue_empty = (count == 2'd0);
  assign port_load   = !(port_valid && (count == 2'(DEPTH)));

  xeng_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rec_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= rec_data;
  end

  // --------------------------------------------------------------------------
  // Queue entries
  // --------------------------------------------------------------------------

  // The port register is copied into the free entry at the write pointer even
  // when the scheduler takes it straight from the port (bypass). The copy is
  // not counted, but it keeps the record readable for the merge cycle that
  // follows the grant.
  assign write     = port_valid && port_load;
  assign bypass    = pop && queue_empty;
  assign queue_pop = pop && !queue_empty;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                   entry_clk;
    logic [PORT_RECORD_BITS-1:0] entry;

    xeng_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_pointer == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= port_data;
    end

    assign entries[k] = entry;
  end

  assign head_valid = port_valid || !queue_empty;

  // --------------------------------------------------------------------------
  // Pointers, count and ready
  // --------------------------------------------------------------------------

  assign count_next = count + 2'(write && !bypass) - 2'(queue_pop);

  // Ready is high only while at least three of the four entries are free,
  // counting the port register as taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      rec_ready     <= 1'b0;
    end else begin
      count <= count_next;
      if (write && !bypass) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      rec_ready <= (count_next == 2'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Taken record
  // --------------------------------------------------------------------------

  // The entry taken at a grant is read in the next cycle. It cannot be
  // overwritten before that edge because a full queue holds the port
  // register for a cycle after a pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_slot <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        taken_slot[k] <= pop && ((queue_empty ? write_pointer : read_pointer) == 2'(k));
      end
    end
  end

  always_comb begin
    taken_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      taken_data = taken_data | (taken_slot[k] ? entries[k] : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  receive_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(rec_valid && port_valid && !port_load));

  receive_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !head_valid));

endmodule
