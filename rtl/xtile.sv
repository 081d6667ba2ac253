// ============================================================================
// xtile.sv : cross-multiply tile
// ============================================================================

module xtile
  import xeng_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  bc_valid,
  input  logic                  bc_sof,
  input  logic                  bc_sop,
  input  logic [127:0]          bc_data,
  output logic                  bc_ready,

  output logic                  up_valid,
  input  logic                  up_ready,
  output update_t               up_data,

  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [5:0]            cfg_addr,
  input  logic [TABLE_BITS-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [TABLE_BITS-1:0] cfg_rdata,
  input  logic                  cfg_flush,

  output logic                  idle,

  input  logic                  scan_en,
  input  logic                  scan_in,
  output logic                  scan_out
);

  // Reset port register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;

  // --------------------------------------------------------------------------
  // Receive and block buffer
  // --------------------------------------------------------------------------

  logic                 flush_discard;
  logic                 flushing;
  logic                 group_free;
  logic                 pass_close;
  logic [PASS_BITS-1:0] close_pass;
  logic [4:0]           close_channel;
  logic                 close_sop;
  logic [127:0]         read_data;
  logic [PASS_BITS-1:0] operand_pass;
  logic                 pipe_enable;
  logic                 accumulate;
  logic                 sample_first;
  logic                 holds_block;

  xtile_receive u_receive (
    .clk           (clk),
    .rst_n         (reset_n),
    .bc_valid      (bc_valid),
    .bc_sof        (bc_sof),
    .bc_sop        (bc_sop),
    .bc_data       (bc_data),
    .bc_ready      (bc_ready),
    .flush_discard (flush_discard),
    .flushing      (flushing),
    .group_free    (group_free),
    .pass_close    (pass_close),
    .close_pass    (close_pass),
    .close_channel (close_channel),
    .close_sop     (close_sop),
    .read_data     (read_data),
    .operand_pass  (operand_pass),
    .pipe_enable   (pipe_enable),
    .accumulate    (accumulate),
    .sample_first  (sample_first),
    .holds_block   (holds_block)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic                       pipe_clk;
  logic                       acc_clk;
  logic signed [SUM_BITS-1:0] lane_re [LANES];
  logic signed [SUM_BITS-1:0] lane_im [LANES];

  xeng_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  xeng_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] choice_p [PASSES];
    logic [7:0] choice_q [PASSES];

    // Antenna bytes of each pass. A lane past the last slot repeats its first
    // pass, so it adds no mux input, and its sums are never used.
    for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
      localparam int SLOT = (pass * LANES + lane < SLOTS) ? pass * LANES + lane : lane;
      localparam int P    = int'(slot_ant_p(SLOT));
      localparam int Q    = int'(slot_ant_q(SLOT));

      assign choice_p[pass] = read_data[8*P +: 8];
      assign choice_q[pass] = read_data[8*Q +: 8];
    end

    xtile_lane u_lane (
      .pipe_clk     (pipe_clk),
      .acc_clk      (acc_clk),
      .choice_p     (choice_p),
      .choice_q     (choice_q),
      .operand_pass (operand_pass),
      .sample_first (sample_first),
      .sum_re       (lane_re[lane]),
      .sum_im       (lane_im[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Results and update port
  // --------------------------------------------------------------------------

  logic                   groups_busy;
  logic                   prepare_valid;
  logic [5:0]             prepare_slot;
  logic [4:0]             prepare_channel;
  logic                   prepare_sop;
  logic                   prepare_block_first;
  logic                   entry_enable;
  logic [10:0]            entry_bin;
  logic                   entry_first;
  logic                   entry_ret;
  logic [3:0]             entry_last_phase;
  logic [PERIOD_BITS-1:0] entry_count;
  logic                   walk_valid;
  update_t                walk_word;
  logic                   walk_taken;

  xtile_results u_results (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .pass_close          (pass_close),
    .close_pass          (close_pass),
    .close_channel       (close_channel),
    .close_sop           (close_sop),
    .group_free          (group_free),
    .groups_busy         (groups_busy),
    .lane_re             (lane_re),
    .lane_im             (lane_im),
    .prepare_valid       (prepare_valid),
    .prepare_slot        (prepare_slot),
    .prepare_channel     (prepare_channel),
    .prepare_sop         (prepare_sop),
    .prepare_block_first (prepare_block_first),
    .entry_enable        (entry_enable),
    .entry_bin           (entry_bin),
    .entry_first         (entry_first),
    .entry_ret           (entry_ret),
    .entry_last_phase    (entry_last_phase),
    .entry_count         (entry_count),
    .walk_valid          (walk_valid),
    .walk_word           (walk_word),
    .walk_taken          (walk_taken),
    .up_ready            (up_ready),
    .up_valid            (up_valid),
    .up_data             (up_data)
  );

  // --------------------------------------------------------------------------
  // Slot periods and flush
  // --------------------------------------------------------------------------

  logic        drained;
  logic        walk_read;
  logic [5:0]  walk_slot;
  logic [10:0] table_base;
  logic [2:0]  table_merge;
  logic [3:0]  table_cadence;
  logic        table_enable;
  logic        restart;
  logic [5:0]  restart_slot;

  assign drained = !holds_block && !groups_busy;

  xtile_slots u_slots (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .cfg_flush           (cfg_flush),
    .drained             (drained),
    .flush_discard       (flush_discard),
    .flushing            (flushing),
    .prepare_valid       (prepare_valid),
    .prepare_slot        (prepare_slot),
    .prepare_channel     (prepare_channel),
    .prepare_sop         (prepare_sop),
    .prepare_block_first (prepare_block_first),
    .table_base          (table_base),
    .table_merge         (table_merge),
    .table_cadence       (table_cadence),
    .table_enable        (table_enable),
    .restart             (restart),
    .restart_slot        (restart_slot),
    .entry_enable        (entry_enable),
    .entry_bin           (entry_bin),
    .entry_first         (entry_first),
    .entry_ret           (entry_ret),
    .entry_last_phase    (entry_last_phase),
    .entry_count         (entry_count),
    .walk_read           (walk_read),
    .walk_slot           (walk_slot),
    .walk_valid          (walk_valid),
    .walk_word           (walk_word),
    .walk_taken          (walk_taken)
  );

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------

  xtile_table u_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .tile_read     (prepare_valid || walk_read),
    .tile_address  (prepare_valid ? prepare_slot : walk_slot),
    .table_base    (table_base),
    .table_merge   (table_merge),
    .table_cadence (table_cadence),
    .table_enable  (table_enable),
    .restart       (restart),
    .restart_slot  (restart_slot)
  );

  // --------------------------------------------------------------------------
  // Idle and scan
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(holds_block || groups_busy || up_valid || flushing);
    end
  end

  assign scan_out = 1'b0;

endmodule
