// ============================================================================
// xtile_table.sv : baseline table and its access port
// ============================================================================

module xtile_table
  import xeng_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [5:0]            cfg_addr,
  input  logic [TABLE_BITS-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [TABLE_BITS-1:0] cfg_rdata,

  input  logic                  tile_read,
  input  logic [5:0]            tile_address,
  output logic [10:0]           table_base,
  output logic [2:0]            table_merge,
  output logic [3:0]            table_cadence,
  output logic                  table_enable,

  output logic                  restart,
  output logic [5:0]            restart_slot
);

  // Port register
  logic                  request_reg;
  logic                  write_reg;
  logic [5:0]            address_reg;
  logic [TABLE_BITS-1:0] data_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_reg <= 1'b0;
    end else begin
      request_reg <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_reg   <= cfg_we;
    address_reg <= cfg_addr;
    data_reg    <= cfg_wdata;
  end

  // Held access
  logic                  pending;
  logic                  pending_write;
  logic [5:0]            pending_address;
  logic [TABLE_BITS-1:0] pending_data;
  logic                  hold_clk;
  logic                  access;
  logic                  old_read;
  logic                  old_read_done;
  logic                  complete;

  // The tile's own reads come first. A write first reads the word it replaces.
  assign access   = pending && !tile_read;
  assign old_read = access && pending_write && !old_read_done;
  assign complete = access && !old_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      old_read_done <= 1'b0;
    end else if (request_reg) begin
      pending       <= 1'b1;
      old_read_done <= 1'b0;
    end else begin
      if (complete) begin
        pending <= 1'b0;
      end
      if (old_read) begin
        old_read_done <= 1'b1;
      end
    end
  end

  xeng_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (request_reg),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    pending_write   <= write_reg;
    pending_address <= address_reg;
    pending_data    <= data_reg;
  end

  // Table
  table_word_t read_data;

  xeng_ram_1rw_64x28 u_table (
    .clk        (clk),
    .enable     (tile_read || access),
    .write      (complete && pending_write),
    .address    (tile_read ? tile_address : pending_address),
    .write_data (pending_data),
    .read_data  (read_data)
  );

  // Read data registers
  logic tile_read_reg;
  logic access_reg;
  logic access_read_reg;
  logic old_read_reg;
  logic changed;
  logic tile_clk;
  logic reply_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_read_reg <= 1'b0;
      access_reg    <= 1'b0;
      cfg_ack       <= 1'b0;
      old_read_reg  <= 1'b0;
    end else begin
      tile_read_reg <= tile_read;
      access_reg    <= complete;
      cfg_ack       <= access_reg;
      old_read_reg  <= old_read;
    end
  end

  always_ff @(posedge clk) begin
    access_read_reg <= access && !pending_write;
  end

  xeng_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_read_reg),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  xeng_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (access_read_reg),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge tile_clk) begin
    table_base    <= read_data.base;
    table_merge   <= read_data.merge;
    table_cadence <= read_data.cadence;
    table_enable  <= read_data.enable;
  end

  always_ff @(posedge reply_clk) begin
    cfg_rdata <= read_data;
  end

  // Moved or switched slot, from EN, MERGE and BASE
  always_ff @(posedge clk) begin
    if (old_read_reg) begin
      changed <= ({read_data.enable, read_data.merge, read_data.base} !=
                  {pending_data[18], pending_data[13:0]});
    end
  end

  // A write that moves or switches a slot restarts its periods in the cycle
  // after the write, which orders it after every update that read the old
  // word and before every update that reads the new one.
  assign restart      = access_reg && pending_write && changed;
  assign restart_slot = pending_address;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(request_reg && pending));

endmodule
