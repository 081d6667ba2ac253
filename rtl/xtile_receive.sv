// ============================================================================
// xtile_receive.sv : broadcast receive, block buffer and pass sequencer
// ============================================================================

module xtile_receive
  import xeng_pkg::*;
#(
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bc_valid,
  input  logic                 bc_sof,
  input  logic                 bc_sop,
  input  logic [127:0]         bc_data,
  output logic                 bc_ready,

  input  logic                 flush_discard,
  input  logic                 flushing,

  input  logic                 group_free,
  output logic                 pass_close,
  output logic [PASS_BITS-1:0] close_pass,
  output logic [4:0]           close_channel,
  output logic                 close_sop,

  output logic [127:0]         read_data,
  output logic [PASS_BITS-1:0] operand_pass,
  output logic                 pipe_enable,
  output logic                 accumulate,
  output logic                 sample_first,

  output logic                 holds_block
);

  localparam int ROWS         = 2 * SAMPLES;
  localparam int READY_MARGIN = 6;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         in_valid;
  logic         in_sof;
  logic         in_sop;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sof  <= bc_sof;
    in_sop  <= bc_sop;
    in_data <= bc_data;
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [9:0] position;
  logic       frame_sop;
  logic       write_half;
  logic       write;
  logic [4:0] write_row;
  logic [4:0] write_channel;
  logic       write_sop;
  logic       block_end;

  // Vectors that arrive during a flush belong to the discarded block.
  assign write         = in_valid && !flushing;
  assign write_row     = position[4:0];
  assign write_channel = in_sof ? 5'd0 : position[9:5];
  assign write_sop     = in_sof ? in_sop : frame_sop;
  assign block_end     = write && (write_row == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position   <= '0;
      frame_sop  <= 1'b0;
      write_half <= 1'b0;
    end else if (flush_discard) begin
      position <= '0;
    end else if (write) begin
      position  <= {write_channel, write_row} + 10'd1;
      frame_sop <= write_sop;
      if (block_end) begin
        write_half <= !write_half;
      end
    end
  end

  // Block of each half
  logic [4:0] half_channel [2];
  logic [1:0] half_sop;

  always_ff @(posedge clk) begin
    if (write && (write_row == 5'd0)) begin
      half_channel[write_half] <= write_channel;
      half_sop[write_half]     <= write_sop;
    end
  end

  // --------------------------------------------------------------------------
  // Pass sequencer
  // --------------------------------------------------------------------------

  logic                 reading;
  logic                 waiting_close;
  logic [4:0]           read_row;
  logic [PASS_BITS-1:0] read_pass;
  logic                 read_half;
  logic                 next_half;
  logic [1:0]           half_full;
  logic [4:0]           block_channel;
  logic                 block_sop;
  logic                 last_pass;
  logic                 last_read;
  logic                 next_full;
  logic                 start_block;

  assign last_pass  = (read_pass == PASS_BITS'(PASSES - 1));
  assign last_read  = reading && (read_row == 5'd31);
  assign pass_close = (last_read || waiting_close) && group_free;

  // A block that completes in this cycle may start in the next one.
  assign next_full   = half_full[next_half] || (block_end && (write_half == next_half));
  assign start_block = next_full && ((pass_close && last_pass) || (!reading && !waiting_close));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      waiting_close <= 1'b0;
      read_row      <= '0;
      read_pass     <= '0;
      read_half     <= 1'b0;
      next_half     <= 1'b0;
    end else if (start_block) begin
      reading       <= 1'b1;
      waiting_close <= 1'b0;
      read_row      <= '0;
      read_pass     <= '0;
      read_half     <= next_half;
      next_half     <= !next_half;
    end else if (pass_close) begin
      reading       <= !last_pass;
      waiting_close <= 1'b0;
      read_row      <= '0;
      read_pass     <= last_pass ? '0 : read_pass + 1'b1;
    end else if (last_read) begin
      reading       <= 1'b0;
      waiting_close <= 1'b1;
    end else if (reading) begin
      read_row <= read_row + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_block) begin
      block_channel <= half_channel[next_half];
      block_sop     <= half_sop[next_half];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_full
    logic set_full;
    logic clear_full;

    assign set_full   = block_end && (write_half == 1'(half));
    assign clear_full = start_block && (next_half == 1'(half));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_full[half] <= 1'b0;
      end else begin
        half_full[half] <= (half_full[half] || set_full) && !clear_full;
      end
    end
  end

  assign close_pass    = read_pass;
  assign close_channel = block_channel;
  assign close_sop     = block_sop;
  assign holds_block   = (|half_full) || reading || waiting_close;

  // --------------------------------------------------------------------------
  // Block buffer
  // --------------------------------------------------------------------------

  // Rows are used as a ring: a row is free again once the last pass has read
  // it, so the next block can start in a half that is still in its last pass.
  logic [6:0] held_rows;
  logic       release_row;

  assign release_row = reading && last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_rows <= '0;
    end else if (flush_discard) begin
      held_rows <= held_rows - 7'(write_row) - 7'(release_row);
    end else begin
      held_rows <= held_rows + 7'(write) - 7'(release_row);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_ready <= 1'b0;
    end else begin
      bc_ready <= !flushing && ((held_rows + 7'(in_valid)) <= 7'(ROWS - READY_MARGIN));
    end
  end

  xeng_ram_1r1w_64x64 u_buffer_low (
    .clk           (clk),
    .write         (write),
    .write_address ({write_half, write_row}),
    .write_data    (in_data[63:0]),
    .read          (reading),
    .read_address  ({read_half, read_row}),
    .read_data     (read_data[63:0])
  );

  xeng_ram_1r1w_64x64 u_buffer_high (
    .clk           (clk),
    .write         (write),
    .write_address ({write_half, write_row}),
    .write_data    (in_data[127:64]),
    .read          (reading),
    .read_address  ({read_half, read_row}),
    .read_data     (read_data[127:64])
  );

  // --------------------------------------------------------------------------
  // Lane pipeline control
  // --------------------------------------------------------------------------

  logic [3:0] stage_valid;
  logic [3:0] stage_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    stage_first  <= {stage_first[2:0], read_row == 5'd0};
    operand_pass <= read_pass;
  end

  assign pipe_enable  = |stage_valid[2:0];
  assign accumulate   = stage_valid[3];
  assign sample_first = stage_first[3];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && (held_rows - 7'(release_row) >= 7'(ROWS))));

  sof_in_block: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && in_sof && (write_row != 5'd0)));

endmodule
