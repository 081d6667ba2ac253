// ============================================================================
// xeng_output_queue.sv : dump merge scheduler, output queue and buffer
// ============================================================================

module xeng_output_queue
  import xeng_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [BANKS-1:0]                  head_valid,
  output logic [BANKS-1:0]                  pop,
  input  logic [BANKS-1:0][PORT_RECORD_BITS-1:0] taken_data,

  output logic                              vis_valid,
  input  logic                              vis_ready,
  output logic [127:0]                      vis_data,

  output logic [7:0]                        queue_count,
  output logic                              empty,
  output logic                              record_sent
);

  localparam int QUEUE_DEPTH = 128;
  localparam int HIGH_BITS   = RECORD_BITS - 64;

  // --------------------------------------------------------------------------
  // Dump merge scheduler
  // --------------------------------------------------------------------------

  logic                   room;
  logic [7:0]             queue_count_next;
  logic [BANKS-1:0]       requests;
  logic [BANKS-1:0]       masked;
  logic [BANKS-1:0]       grant;
  logic [BANKS-1:0]       priority_mask;
  logic                   taken_valid;
  logic [2:0]             taken_bank;
  logic [PORT_RECORD_BITS-1:0] taken_merged;
  logic                   merge_clk;
  logic                   merge_valid;
  logic [RECORD_BITS-1:0] merge_data;
  logic [RECORD_BITS-1:0] merged_data;

  // A grant reserves a queue row for its record, which is read from the
  // receive queue in the next cycle and written to the queue one cycle later.
  // Room is registered: it counts the rows held and those reserved by the
  // grants of this cycle and the last, so the queue count stays out of the
  // arbiter path.
  assign requests = room ? head_valid : '0;
  assign masked   = requests & priority_mask;

  // Round robin: lowest request above the last grant, else the lowest
  always_comb begin
    if (masked != '0) begin
      grant = masked & (~masked + 1'b1);
    end else begin
      grant = requests & (~requests + 1'b1);
    end
  end

  assign pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      taken_valid   <= 1'b0;
      merge_valid   <= 1'b0;
    end else begin
      if (grant != '0) begin
        priority_mask <= ~((grant << 1) - 1'b1);
      end
      taken_valid <= (grant != '0);
      merge_valid <= taken_valid;
    end
  end

  // Bank of the granted queue, which gives the bin's top bits
  always_ff @(posedge clk) begin
    taken_bank <= '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        taken_bank <= 3'(b);
      end
    end
  end

  // Only the queue that was granted drives a nonzero taken record.
  always_comb begin
    taken_merged = '0;
    for (int b = 0; b < BANKS; b++) begin
      taken_merged = taken_merged | taken_data[b];
    end
  end

  assign merged_data = {taken_merged[PORT_RECORD_BITS-1:72], taken_bank, taken_merged[71:0]};

  xeng_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (taken_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= merged_data;
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  logic [6:0]             write_pointer;
  logic [6:0]             read_pointer;
  logic                   read_enable;
  logic [63:0]            read_low;
  logic [63:0]            read_high;
  logic [RECORD_BITS-1:0] stored_data;
  logic                   stored_valid;
  logic                   stored_taken;
  logic                   second_valid;

  xeng_ram_1r1w_128x64 u_queue_low (
    .clk           (clk),
    .write         (merge_valid),
    .write_address (write_pointer),
    .write_data    (merge_data[63:0]),
    .read          (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_low)
  );

  xeng_ram_1r1w_128x64 u_queue_high (
    .clk           (clk),
    .write         (merge_valid),
    .write_address (write_pointer),
    .write_data    ({{(64-HIGH_BITS){1'b0}}, merge_data[RECORD_BITS-1:64]}),
    .read          (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_high)
  );

  // The macro output holds a read word until the next read, so it serves as
  // a third buffer entry. A read is issued only when the word it replaces can
  // leave at the same edge, which keeps vis_ready out of the read enable.
  assign stored_data  = {read_high[HIGH_BITS-1:0], read_low};
  assign stored_taken = stored_valid && !(vis_valid && second_valid);
  assign read_enable  = (queue_count != 8'd0) && (!stored_valid || stored_taken);

  assign queue_count_next = queue_count + 8'(merge_valid) - 8'(read_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      queue_count   <= 8'd0;
      room          <= 1'b0;
      stored_valid  <= 1'b0;
    end else begin
      if (merge_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
      queue_count  <= queue_count_next;
      room         <= ({1'b0, queue_count_next} + 9'(taken_valid) + 9'(grant != '0)
                       < 9'(QUEUE_DEPTH));
      stored_valid <= read_enable || (stored_valid && !stored_taken);
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  logic                   output_clk;
  logic                   output_fill;
  logic                   output_load;
  logic                   second_clk;
  logic                   second_fill;
  logic                   second_load;
  logic [RECORD_BITS-1:0] output_data;
  logic [RECORD_BITS-1:0] second_data;

  // vis_ready has 470 ps outside, and a clock gate takes its enable well
  // before its registers' clock edge, so vis_ready reaches flop inputs only:
  // the output register's hold select and the two valid flops. The gates'
  // enables come from registers. The output register is clocked whenever a
  // word waits and holds its value unless it may load; the second register
  // is clocked whenever it is free behind a valid output, and its copy
  // counts only when second_valid is set.
  assign output_fill = second_valid || stored_valid;
  assign output_load = (vis_ready || !vis_valid) && output_fill;
  assign second_fill = vis_valid && !second_valid && stored_valid;
  assign second_load = second_fill && !vis_ready;

  xeng_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_fill),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  xeng_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_fill),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      output_data <= second_valid ? second_data : stored_data;
    end
  end

  always_ff @(posedge second_clk) begin
    second_data <= stored_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vis_valid    <= 1'b0;
      second_valid <= 1'b0;
      record_sent  <= 1'b0;
    end else begin
      vis_valid    <= second_valid || stored_valid || (vis_valid && !vis_ready);
      second_valid <= second_valid ? !vis_ready : second_load;
      record_sent  <= vis_valid && vis_ready;
    end
  end

  assign vis_data = {{(128-RECORD_BITS){1'b0}}, output_data};

  assign empty = (head_valid == '0) && !taken_valid && !merge_valid && (queue_count == 8'd0) &&
                 !stored_valid && !vis_valid && !second_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(merge_valid && (queue_count == 8'(QUEUE_DEPTH))));

  second_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(second_valid && !vis_valid));

  grant_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    (grant & (grant - 1'b1)) == '0);

endmodule
