// ============================================================================
// xacc_crossbar.sv : port to bank crossbar and output registers
// ============================================================================

module xacc_crossbar
  import xeng_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [BANKS-1:0] offer_bank   [TILES],
  input  logic             offer_record [TILES],
  input  logic             offer_first  [TILES],
  input  logic [7:0]       offer_row    [TILES],
  input  logic [27:0]      offer_sum    [TILES],
  input  logic [24:0]      offer_meta   [TILES],
  output logic [TILES-1:0] granted,
  output logic [BANKS-1:0] open_next,
  output logic [BANKS-1:0] open_record_next,

  output logic             cross_valid  [BANKS],
  output logic             cross_record [BANKS],
  output logic             cross_first  [BANKS],
  output logic [7:0]       cross_row    [BANKS],
  output logic [27:0]      cross_sum    [BANKS],
  output logic [24:0]      cross_meta   [BANKS],

  input  logic             record_sent  [BANKS],
  output logic             busy
);

  logic [TILES-1:0] record;
  logic [TILES-1:0] grant    [BANKS];
  logic [BANKS-1:0] reserved;
  logic [BANKS-1:0] bank_busy;

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      record[k] = offer_record[k];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [TILES-1:0] request;
    logic             bank_granted;
    logic             cross_clk;
    logic             mux_record;
    logic             mux_first;
    logic [7:0]       mux_row;
    logic [27:0]      mux_sum;
    logic [24:0]      mux_meta;
    logic             out_valid;
    logic             out_record;
    logic             out_first;
    logic [7:0]       out_row;
    logic [27:0]      out_sum;
    logic [24:0]      out_meta;

    // Arbitration
    always_comb begin
      for (int k = 0; k < TILES; k++) begin
        request[k] = offer_bank[k][b];
      end
    end

    xacc_arbiter u_arbiter (
      .clk              (clk),
      .rst_n            (rst_n),
      .request          (request),
      .record           (record),
      .grant            (grant[b]),
      .open_next        (open_next[b]),
      .open_record_next (open_record_next[b]),
      .record_sent      (record_sent[b]),
      .reserved         (reserved[b])
    );

    assign bank_granted = |request;

    // Port select
    always_comb begin
      mux_record = 1'b0;
      mux_first  = 1'b0;
      mux_row    = '0;
      mux_sum    = '0;
      mux_meta   = '0;
      for (int k = 0; k < TILES; k++) begin
        mux_record = mux_record | (offer_record[k] & grant[b][k]);
        mux_first  = mux_first | (offer_first[k] & grant[b][k]);
        mux_row    = mux_row | (offer_row[k] & {8{grant[b][k]}});
        mux_sum    = mux_sum | (offer_sum[k] & {28{grant[b][k]}});
        mux_meta   = mux_meta | (offer_meta[k] & {25{grant[b][k]}});
      end
    end

    // Crossbar output register
    xeng_clock_gate u_cross_gate (
      .clk         (clk),
      .enable      (bank_granted),
      .test_enable (scan_en),
      .gated_clk   (cross_clk)
    );

    always_ff @(posedge cross_clk) begin
      out_record <= mux_record;
      out_first  <= mux_first;
      out_row    <= mux_row;
      out_sum    <= mux_sum;
      out_meta   <= mux_meta;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= bank_granted;
      end
    end

    assign cross_valid[b]  = out_valid;
    assign cross_record[b] = out_record;
    assign cross_first[b]  = out_first;
    assign cross_row[b]    = out_row;
    assign cross_sum[b]    = out_sum;
    assign cross_meta[b]   = out_meta;
    assign bank_busy[b]    = out_valid | reserved[b];
  end

  // Port grants
  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | grant[b];
    end
  end

  assign busy = |bank_busy;

endmodule
