// ============================================================================
// xeng.sv : X-engine slice top level
// ============================================================================

module xeng
  import xeng_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sof,
  input  logic [127:0] in_data,

  output logic         vis_valid,
  input  logic         vis_ready,
  output logic [127:0] vis_data,

  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic port_rst_n;
  logic handshake_rst_n;
  logic partition_rst_n;

  xeng_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  xeng_reset_sync u_port_reset_sync (
    .clk       (rclk),
    .rst_n_in  (rrst_n),
    .rst_n_out (port_rst_n)
  );

  xeng_reset_sync u_handshake_reset_sync (
    .clk       (clk),
    .rst_n_in  (rrst_n),
    .rst_n_out (handshake_rst_n)
  );

  // Partitions use their reset synchronously, one stage after the top.
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Input link and broadcast
  // --------------------------------------------------------------------------

  logic                    enable;
  logic                    flush_busy;
  logic                    cfg_flush;
  logic [8:0]              base_frames;
  logic [TILES-1:0]        bc_ready;
  logic                    bc_valid;
  logic [TILES-1:0]        bc_sof;
  logic [TILES-1:0]        bc_sop;
  logic [TILES-1:0][127:0] bc_data;
  logic                    aligned;
  logic                    input_empty;
  logic                    vector_taken;
  logic                    input_stall;
  logic                    sof_error;

  xeng_broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_sof       (in_sof),
    .in_data      (in_data),
    .enable       (enable),
    .flush_busy   (flush_busy),
    .flush_start  (cfg_flush),
    .base_frames  (base_frames),
    .bc_ready     (bc_ready),
    .bc_valid     (bc_valid),
    .bc_sof       (bc_sof),
    .bc_sop       (bc_sop),
    .bc_data      (bc_data),
    .aligned      (aligned),
    .empty        (input_empty),
    .vector_taken (vector_taken),
    .input_stall  (input_stall),
    .sof_error    (sof_error)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  logic [TILES-1:0]                   up_valid;
  logic [TILES-1:0]                   up_ready;
  logic [TILES-1:0][UPDATE_BITS-1:0]  up_data;
  logic [TILES-1:0]                   cfg_req;
  logic                               cfg_we;
  logic [5:0]                         cfg_addr;
  logic [TABLE_BITS-1:0]              cfg_wdata;
  logic [TILES-1:0]                   cfg_ack;
  logic [TILES-1:0][TABLE_BITS-1:0]   cfg_rdata;
  logic [TILES-1:0]                   tile_idle;

  xtile u_tile0 (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .bc_valid  (bc_valid),
    .bc_sof    (bc_sof[0]),
    .bc_sop    (bc_sop[0]),
    .bc_data   (bc_data[0]),
    .bc_ready  (bc_ready[0]),
    .up_valid  (up_valid[0]),
    .up_ready  (up_ready[0]),
    .up_data   (up_data[0]),
    .cfg_req   (cfg_req[0]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0]),
    .cfg_flush (cfg_flush),
    .idle      (tile_idle[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0]),
    .scan_out  (scan_out[0])
  );

  xtile u_tile1 (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .bc_valid  (bc_valid),
    .bc_sof    (bc_sof[1]),
    .bc_sop    (bc_sop[1]),
    .bc_data   (bc_data[1]),
    .bc_ready  (bc_ready[1]),
    .up_valid  (up_valid[1]),
    .up_ready  (up_ready[1]),
    .up_data   (up_data[1]),
    .cfg_req   (cfg_req[1]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1]),
    .cfg_flush (cfg_flush),
    .idle      (tile_idle[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1]),
    .scan_out  (scan_out[1])
  );

  xtile u_tile2 (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .bc_valid  (bc_valid),
    .bc_sof    (bc_sof[2]),
    .bc_sop    (bc_sop[2]),
    .bc_data   (bc_data[2]),
    .bc_ready  (bc_ready[2]),
    .up_valid  (up_valid[2]),
    .up_ready  (up_ready[2]),
    .up_data   (up_data[2]),
    .cfg_req   (cfg_req[2]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2]),
    .cfg_flush (cfg_flush),
    .idle      (tile_idle[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2]),
    .scan_out  (scan_out[2])
  );

  xtile u_tile3 (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .bc_valid  (bc_valid),
    .bc_sof    (bc_sof[3]),
    .bc_sop    (bc_sop[3]),
    .bc_data   (bc_data[3]),
    .bc_ready  (bc_ready[3]),
    .up_valid  (up_valid[3]),
    .up_ready  (up_ready[3]),
    .up_data   (up_data[3]),
    .cfg_req   (cfg_req[3]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3]),
    .cfg_flush (cfg_flush),
    .idle      (tile_idle[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3]),
    .scan_out  (scan_out[3])
  );

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]                  rec_valid;
  logic [BANKS-1:0]                  rec_ready;
  logic [BANKS-1:0][PORT_RECORD_BITS-1:0] rec_data;
  logic                              acc_stall;
  logic                              acc_idle;

  // Update links run straight from tile flops to accumulator flops.
  xacc u_acc (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .up0_valid  (up_valid[0]),
    .up0_ready  (up_ready[0]),
    .up0_data   (up_data[0]),
    .up1_valid  (up_valid[1]),
    .up1_ready  (up_ready[1]),
    .up1_data   (up_data[1]),
    .up2_valid  (up_valid[2]),
    .up2_ready  (up_ready[2]),
    .up2_data   (up_data[2]),
    .up3_valid  (up_valid[3]),
    .up3_ready  (up_ready[3]),
    .up3_data   (up_data[3]),
    .rec0_valid (rec_valid[0]),
    .rec0_ready (rec_ready[0]),
    .rec0_data  (rec_data[0]),
    .rec1_valid (rec_valid[1]),
    .rec1_ready (rec_ready[1]),
    .rec1_data  (rec_data[1]),
    .rec2_valid (rec_valid[2]),
    .rec2_ready (rec_ready[2]),
    .rec2_data  (rec_data[2]),
    .rec3_valid (rec_valid[3]),
    .rec3_ready (rec_ready[3]),
    .rec3_data  (rec_data[3]),
    .rec4_valid (rec_valid[4]),
    .rec4_ready (rec_ready[4]),
    .rec4_data  (rec_data[4]),
    .rec5_valid (rec_valid[5]),
    .rec5_ready (rec_ready[5]),
    .rec5_data  (rec_data[5]),
    .rec6_valid (rec_valid[6]),
    .rec6_ready (rec_ready[6]),
    .rec6_data  (rec_data[6]),
    .rec7_valid (rec_valid[7]),
    .rec7_ready (rec_ready[7]),
    .rec7_data  (rec_data[7]),
    .stall      (acc_stall),
    .idle       (acc_idle),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  // --------------------------------------------------------------------------
  // Receive queues and output
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]                  head_valid;
  logic [BANKS-1:0]                  head_pop;
  logic [BANKS-1:0][PORT_RECORD_BITS-1:0] taken_data;
  logic [7:0]                        queue_count;
  logic                              output_empty;
  logic                              record_sent;

  for (genvar b = 0; b < BANKS; b++) begin : g_receive
    xeng_receive_queue u_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .rec_valid  (rec_valid[b]),
      .rec_ready  (rec_ready[b]),
      .rec_data   (rec_data[b]),
      .head_valid (head_valid[b]),
      .pop        (head_pop[b]),
      .taken_data (taken_data[b])
    );
  end

  xeng_output_queue u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .pop         (head_pop),
    .taken_data  (taken_data),
    .vis_valid   (vis_valid),
    .vis_ready   (vis_ready),
    .vis_data    (vis_data),
    .queue_count (queue_count),
    .empty       (output_empty),
    .record_sent (record_sent)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic        access_start;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  xeng_register_port u_register_port (
    .rclk            (rclk),
    .port_rst_n      (port_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .handshake_rst_n (handshake_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .access_start    (access_start),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  xeng_registers u_registers (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access_start (access_start),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_flush    (cfg_flush),
    .tile_idle    (tile_idle),
    .acc_idle     (acc_idle),
    .acc_stall    (acc_stall),
    .enable       (enable),
    .flush_busy   (flush_busy),
    .base_frames  (base_frames),
    .aligned      (aligned),
    .input_empty  (input_empty),
    .output_empty (output_empty),
    .queue_count  (queue_count),
    .vector_taken (vector_taken),
    .input_stall  (input_stall),
    .sof_error    (sof_error),
    .record_sent  (record_sent)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains 6 (clk) and 7 (rclk) run through the top's own flops and are
  // stitched by the flow.
  assign scan_out[7:6] = 2'b00;

endmodule
