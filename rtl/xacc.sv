// ============================================================================
// xacc.sv : accumulator partition, crossbar and eight banks
// ============================================================================

module xacc
  import xeng_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   up0_valid,
  output logic                   up0_ready,
  input  logic [UPDATE_BITS-1:0] up0_data,
  input  logic                   up1_valid,
  output logic                   up1_ready,
  input  logic [UPDATE_BITS-1:0] up1_data,
  input  logic                   up2_valid,
  output logic                   up2_ready,
  input  logic [UPDATE_BITS-1:0] up2_data,
  input  logic                   up3_valid,
  output logic                   up3_ready,
  input  logic [UPDATE_BITS-1:0] up3_data,

  output logic                   rec0_valid,
  input  logic                   rec0_ready,
  output logic [PORT_RECORD_BITS-1:0] rec0_data,
  output logic                   rec1_valid,
  input  logic                   rec1_ready,
  output logic [PORT_RECORD_BITS-1:0] rec1_data,
  output logic                   rec2_valid,
  input  logic                   rec2_ready,
  output logic [PORT_RECORD_BITS-1:0] rec2_data,
  output logic                   rec3_valid,
  input  logic                   rec3_ready,
  output logic [PORT_RECORD_BITS-1:0] rec3_data,
  output logic                   rec4_valid,
  input  logic                   rec4_ready,
  output logic [PORT_RECORD_BITS-1:0] rec4_data,
  output logic                   rec5_valid,
  input  logic                   rec5_ready,
  output logic [PORT_RECORD_BITS-1:0] rec5_data,
  output logic                   rec6_valid,
  input  logic                   rec6_ready,
  output logic [PORT_RECORD_BITS-1:0] rec6_data,
  output logic                   rec7_valid,
  input  logic                   rec7_ready,
  output logic [PORT_RECORD_BITS-1:0] rec7_data,

  output logic                   stall,
  output logic                   idle,

  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  // Reset port register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Update ports
  logic             up_valid     [TILES];
  logic             up_ready     [TILES];
  update_t          up_data      [TILES];
  logic [BANKS-1:0] offer_bank   [TILES];
  logic             offer_record [TILES];
  logic             offer_first  [TILES];
  logic [7:0]       offer_row    [TILES];
  logic [27:0]      offer_sum    [TILES];
  logic [24:0]      offer_meta   [TILES];
  logic [TILES-1:0] granted;
  logic [TILES-1:0] holding;
  logic [BANKS-1:0] open_next;
  logic [BANKS-1:0] open_record_next;

  // Banks
  logic             cross_valid  [BANKS];
  logic             cross_record [BANKS];
  logic             cross_first  [BANKS];
  logic [7:0]       cross_row    [BANKS];
  logic [27:0]      cross_sum    [BANKS];
  logic [24:0]      cross_meta   [BANKS];
  logic             rec_valid    [BANKS];
  logic             rec_ready    [BANKS];
  logic [32:0]      rec_header   [BANKS];
  logic [63:0]      rec_value    [BANKS];
  logic [PORT_RECORD_BITS-1:0] rec_data [BANKS];
  logic [BANKS-1:0] bank_busy;
  logic             cross_busy;

  assign up_valid[0] = up0_valid;
  assign up_valid[1] = up1_valid;
  assign up_valid[2] = up2_valid;
  assign up_valid[3] = up3_valid;
  assign up_data[0]  = up0_data;
  assign up_data[1]  = up1_data;
  assign up_data[2]  = up2_data;
  assign up_data[3]  = up3_data;
  assign up0_ready   = up_ready[0];
  assign up1_ready   = up_ready[1];
  assign up2_ready   = up_ready[2];
  assign up3_ready   = up_ready[3];

  // Receive queues
  for (genvar k = 0; k < TILES; k++) begin : g_port
    xacc_queue #(
      .PORT (k)
    ) u_queue (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .up_valid         (up_valid[k]),
      .up_ready         (up_ready[k]),
      .up_data          (up_data[k]),
      .open_next        (open_next),
      .open_record_next (open_record_next),
      .offer_bank       (offer_bank[k]),
      .offer_record     (offer_record[k]),
      .offer_first      (offer_first[k]),
      .offer_row        (offer_row[k]),
      .offer_sum        (offer_sum[k]),
      .offer_meta       (offer_meta[k]),
      .granted          (granted[k]),
      .holding          (holding[k])
    );
  end

  // Crossbar
  xacc_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .offer_bank       (offer_bank),
    .offer_record     (offer_record),
    .offer_first      (offer_first),
    .offer_row        (offer_row),
    .offer_sum        (offer_sum),
    .offer_meta       (offer_meta),
    .granted          (granted),
    .open_next        (open_next),
    .open_record_next (open_record_next),
    .cross_valid      (cross_valid),
    .cross_record     (cross_record),
    .cross_first      (cross_first),
    .cross_row        (cross_row),
    .cross_sum        (cross_sum),
    .cross_meta       (cross_meta),
    .record_sent      (rec_valid),
    .busy             (cross_busy)
  );

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    xacc_bank u_bank (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .cross_valid  (cross_valid[b]),
      .cross_record (cross_record[b]),
      .cross_first  (cross_first[b]),
      .cross_row    (cross_row[b]),
      .cross_sum    (cross_sum[b]),
      .cross_meta   (cross_meta[b]),
      .rec_valid    (rec_valid[b]),
      .rec_ready    (rec_ready[b]),
      .rec_header   (rec_header[b]),
      .rec_value    (rec_value[b]),
      .busy         (bank_busy[b])
    );

    // The record port leaves out bin bits [10:8], which are the bank number.
    assign rec_data[b] = {rec_header[b][32:8], rec_header[b][7:0], rec_value[b]};
  end

  assign rec_ready[0] = rec0_ready;
  assign rec_ready[1] = rec1_ready;
  assign rec_ready[2] = rec2_ready;
  assign rec_ready[3] = rec3_ready;
  assign rec_ready[4] = rec4_ready;
  assign rec_ready[5] = rec5_ready;
  assign rec_ready[6] = rec6_ready;
  assign rec_ready[7] = rec7_ready;
  assign rec0_valid   = rec_valid[0];
  assign rec1_valid   = rec_valid[1];
  assign rec2_valid   = rec_valid[2];
  assign rec3_valid   = rec_valid[3];
  assign rec4_valid   = rec_valid[4];
  assign rec5_valid   = rec_valid[5];
  assign rec6_valid   = rec_valid[6];
  assign rec7_valid   = rec_valid[7];
  assign rec0_data    = rec_data[0];
  assign rec1_data    = rec_data[1];
  assign rec2_data    = rec_data[2];
  assign rec3_data    = rec_data[3];
  assign rec4_data    = rec_data[4];
  assign rec5_data    = rec_data[5];
  assign rec6_data    = rec_data[6];
  assign rec7_data    = rec_data[7];

  // Status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall <= 1'b0;
      idle  <= 1'b1;
    end else begin
      stall <= |(holding & ~granted);
      idle  <= !(|holding) & !cross_busy & !(|bank_busy);
    end
  end

  assign scan_out = '0;

endmodule
