// ============================================================================
// xeng_broadcast.sv : input skid buffer, frame alignment and tile broadcast
// ============================================================================

module xeng_broadcast
  import xeng_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic                    in_sof,
  input  logic [127:0]            in_data,

  input  logic                    enable,
  input  logic                    flush_busy,
  input  logic                    flush_start,
  input  logic [8:0]              base_frames,

  input  logic [TILES-1:0]        bc_ready,
  output logic                    bc_valid,
  output logic [TILES-1:0]        bc_sof,
  output logic [TILES-1:0]        bc_sop,
  output logic [TILES-1:0][127:0] bc_data,

  output logic                    aligned,
  output logic                    empty,
  output logic                    vector_taken,
  output logic                    input_stall,
  output logic                    sof_error
);

  localparam int VECTOR_BITS  = 128;
  localparam int SKID_DEPTH   = 2;
  localparam int ANTENNA_BITS = 8;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic                   push;
  logic                   pop;
  logic                   forward;
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic                   skid_write_pointer;
  logic                   skid_read_pointer;
  logic [VECTOR_BITS:0]   skid_head;
  logic                   head_valid;
  logic                   head_sof;
  logic [VECTOR_BITS-1:0] head_data;

  assign push = in_valid & in_ready;

  // The entry at the write pointer is free whenever in_ready is high, so it
  // is loaded in every such cycle and a push only moves the pointer. The
  // clock gate's enable then comes from registers alone, and in_valid, with
  // its 380 ps outside, reaches flop inputs only.
  for (genvar k = 0; k < SKID_DEPTH; k++) begin : g_skid
    logic                 entry_clk;
    logic [VECTOR_BITS:0] entry;

    xeng_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_ready & (skid_write_pointer == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {in_sof, in_data};
    end
  end

  assign skid_head  = skid_read_pointer ? g_skid[1].entry : g_skid[0].entry;
  assign head_valid = (skid_count != 2'd0);
  assign head_sof   = skid_head[VECTOR_BITS];
  assign head_data  = skid_head[VECTOR_BITS-1:0];

  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count         <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      in_ready           <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      in_ready <= enable && !flush_busy && (skid_count_next != 2'd2);
    end
  end

  // Link events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_taken <= 1'b0;
      input_stall  <= 1'b0;
    end else begin
      vector_taken <= push;
      input_stall  <= enable && in_valid && !in_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Frame alignment and vector count
  // --------------------------------------------------------------------------

  logic       stage_valid;
  logic       stage_free;
  logic       send;
  logic [9:0] vector_index;
  logic [7:0] frame_index;
  logic       frame_start;
  logic       period_start;
  logic       frame_wraps;

  // Vectors before the first in_sof are taken from the link and dropped.
  assign forward = head_valid && (aligned || head_sof) && stage_free;
  assign pop     = head_valid && ((!aligned && !head_sof) || stage_free);

  assign frame_start  = (vector_index == 10'd0);
  assign period_start = frame_start && (frame_index == 8'd0);
  assign frame_wraps  = ({1'b0, frame_index} + 9'd1 >= base_frames);

  always_ff @(posedge clk) begin
    if (!rst_n || flush_start) begin
      aligned      <= 1'b0;
      vector_index <= 10'd0;
      frame_index  <= 8'd0;
    end else if (forward) begin
      aligned      <= 1'b1;
      vector_index <= vector_index + 10'd1;
      if (vector_index == 10'd1023) begin
        frame_index <= frame_wraps ? 8'd0 : frame_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_error <= 1'b0;
    end else begin
      sof_error <= forward && aligned && (head_sof != frame_start);
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast stage 1
  // --------------------------------------------------------------------------

  logic                   stage_clk;
  logic [VECTOR_BITS-1:0] stage_data;
  logic                   stage_sof;
  logic                   stage_sop;
  logic [TILES-1:0]       tile_ready;

  assign stage_free = !stage_valid || send;
  assign send       = stage_valid && (&tile_ready);

  xeng_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= head_data;
    stage_sof  <= frame_start;
    stage_sop  <= period_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      tile_ready  <= '0;
    end else begin
      stage_valid <= forward || (stage_valid && !send);
      tile_ready  <= bc_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast stage 2, one register per tile
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= send;
    end
  end

  // Tile t sees the vector rotated down by 2t antennas.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic tile_clk;

    xeng_clock_gate u_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      bc_sof[t] <= stage_sof;
      bc_sop[t] <= stage_sop;
      for (int k = 0; k < ANTENNAS; k++) begin
        bc_data[t][ANTENNA_BITS*k +: ANTENNA_BITS] <=
          stage_data[ANTENNA_BITS*((k + 2*t) % ANTENNAS) +: ANTENNA_BITS];
      end
    end
  end

  assign empty = !head_valid && !stage_valid && !bc_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  skid_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && (skid_count == 2'd2)));

  skid_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !head_valid));

  // in_ready is high only with a free entry, the one at the write pointer
  skid_ready_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_ready && (skid_count == 2'd2)));

  skid_write_free: assert property (@(posedge clk) disable iff (!rst_n)
    !((skid_count == 2'd1) && (skid_write_pointer == skid_read_pointer)));

endmodule
