// ============================================================================
// xacc_bank.sv : accumulator bank pipeline and SRAM
// ============================================================================

module xacc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cross_valid,
  input  logic        cross_record,
  input  logic        cross_first,
  input  logic [7:0]  cross_row,
  input  logic [27:0] cross_sum,
  input  logic [24:0] cross_meta,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [32:0] rec_header,
  output logic [63:0] rec_value,

  output logic        busy
);

  logic        in_clk;
  logic        in_valid;
  logic        in_record;
  logic        in_first;
  logic [7:0]  in_row;
  logic [27:0] in_sum;
  logic [24:0] in_meta;

  logic        read_clk;
  logic        read_valid;
  logic        read_record;
  logic        read_first;
  logic [7:0]  read_row;
  logic [27:0] read_sum;
  logic        hit;

  logic        data_clk;
  logic        data_valid;
  logic        data_record;
  logic [7:0]  data_row;
  logic [27:0] data_sum;
  logic [63:0] data_old;
  logic        take_write;
  logic        add_read;
  logic        add_write;

  logic [63:0] old_value;
  logic [63:0] addend;
  logic [31:0] sum_re;
  logic [31:0] sum_im;
  logic        write_clk;
  logic        write_valid;
  logic [7:0]  write_row;
  logic [63:0] write_data;

  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_read_data;

  // Bank input register
  xeng_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (cross_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_record <= cross_record;
    in_first  <= cross_first;
    in_row    <= cross_row;
    in_sum    <= cross_sum;
    in_meta   <= cross_meta;
  end

  // SRAM port, read at grant + 2 and write at grant + 5
  assign ram_enable  = in_valid | write_valid;
  assign ram_address = write_valid ? write_row : in_row;

  xeng_ram_1rw_256x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (ram_read_data)
  );

  // SRAM read stage
  xeng_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_record <= in_record;
    read_first  <= in_first;
    read_row    <= in_row;
    read_sum    <= in_sum;
  end

  // Bypass from the update granted two cycles earlier, now in the write stage
  assign hit = write_valid & (read_row == write_row);

  // Read data stage
  xeng_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_record <= read_record;
    data_row    <= read_row;
    data_sum    <= read_sum;
    data_old    <= ram_read_data;
    take_write  <= hit;
    add_read    <= !read_first & !hit;
    add_write   <= !read_first & hit;
  end

  // Accumulate
  assign old_value = take_write ? write_data : data_old;
  assign addend    = (data_old & {64{add_read}}) | (write_data & {64{add_write}});
  assign sum_re    = addend[63:32] + {{18{data_sum[27]}}, data_sum[27:14]};
  assign sum_im    = addend[31:0] + {{18{data_sum[13]}}, data_sum[13:0]};

  // Write stage
  xeng_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row  <= data_row;
    write_data <= {sum_re, sum_im};
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      read_valid  <= 1'b0;
      data_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      in_valid    <= cross_valid;
      read_valid  <= in_valid;
      data_valid  <= read_valid;
      write_valid <= data_valid;
    end
  end

  // Record buffer
  xacc_record u_record (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .header_write (in_valid & in_record),
    .header       ({in_meta, in_row}),
    .value_write  (data_valid & data_record),
    .value        (old_value),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_header   (rec_header),
    .rec_value    (rec_value)
  );

  assign busy = in_valid | read_valid | data_valid | write_valid;

  // Protocol checks
  port_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && write_valid));

  gap_one: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && read_valid));

endmodule
