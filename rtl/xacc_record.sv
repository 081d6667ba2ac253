// ============================================================================
// xacc_record.sv : bank record buffer and record port
// ============================================================================

module xacc_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        header_write,
  input  logic [32:0] header,
  input  logic        value_write,
  input  logic [63:0] value,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [32:0] rec_header,
  output logic [63:0] rec_value
);

  localparam int ENTRIES = 12;

  // Pointers hold a lap bit above the entry index
  function automatic logic [4:0] advance(input logic [4:0] pointer);
    if (pointer[3:0] == 4'(ENTRIES - 1)) begin
      return {!pointer[4], 4'd0};
    end
    return pointer + 5'd1;
  endfunction

  logic [ENTRIES-1:0] header_clk;
  logic [ENTRIES-1:0] value_clk;
  logic [32:0]        headers [ENTRIES];
  logic [63:0]        values  [ENTRIES];
  logic [4:0]         header_pointer;
  logic [4:0]         value_pointer;
  logic [4:0]         read_pointer;
  logic               ready_copy;
  logic               available;
  logic               send;
  logic               output_clk;
  logic [32:0]        next_header;
  logic [63:0]        next_value;

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    xeng_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_write & (header_pointer[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (header_clk[i])
    );

    xeng_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (value_write & (value_pointer[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (value_clk[i])
    );

    logic [32:0] header_stored;
    logic [63:0] value_stored;

    always_ff @(posedge header_clk[i]) begin
      header_stored <= header;
    end

    always_ff @(posedge value_clk[i]) begin
      value_stored <= value;
    end

    assign headers[i] = header_stored;
    assign values[i]  = value_stored;
  end

  // Record port
  // A record is sent at most every other cycle. The valid flop follows the
  // registered ready, so a full-rate sender could put a fifth word into a
  // receiver that counts its entries without its own pop. A bank makes at
  // most one record every two cycles, so no rate is lost.
  assign available = (value_pointer != read_pointer);
  assign send      = ready_copy & available & !rec_valid;

  xeng_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Entry select as a decoded AND-OR, which maps to fewer cells than a mux
  // tree on the binary pointer.
  always_comb begin
    next_header = '0;
    next_value  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      next_header = next_header | (headers[i] & {33{read_pointer[3:0] == 4'(i)}});
      next_value  = next_value | (values[i] & {64{read_pointer[3:0] == 4'(i)}});
    end
  end

  always_ff @(posedge output_clk) begin
    rec_header <= next_header;
    rec_value  <= next_value;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pointer <= '0;
      value_pointer  <= '0;
      read_pointer   <= '0;
      ready_copy     <= 1'b0;
      rec_valid      <= 1'b0;
    end else begin
      if (header_write) begin
        header_pointer <= advance(header_pointer);
      end
      if (value_write) begin
        value_pointer <= advance(value_pointer);
      end
      if (send) begin
        read_pointer <= advance(read_pointer);
      end
      ready_copy <= rec_ready;
      rec_valid  <= send;
    end
  end

  // Protocol checks
  record_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(header_write && header_pointer == {!read_pointer[4], read_pointer[3:0]}));

  value_without_header: assert property (@(posedge clk) disable iff (!rst_n)
    !(value_write && value_pointer == header_pointer));

endmodule
