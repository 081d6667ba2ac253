// ============================================================================
// update_latency_tb.sv : uncontended update latency to every bank
// ============================================================================

`timescale 1ns / 1ps

package update_latency_pkg;

  typedef struct {
    int          bank;
    realtime     time_written;
    logic [7:0]  row;
    logic [63:0] data;
  } bank_write_t;

  bank_write_t writes[$];

endpackage

// Bound into every bank SRAM model; logs each write with its bank
module update_latency_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);

  string path;
  int    bank = -1;

  // The bank number follows "g_bank" in the instance path, in the RTL and
  // in the flattened netlist alike.
  initial begin
    path = $sformatf("%m");
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (bank < 0 && path.substr(index, index + 5) == "g_bank") begin
        for (int digit = index + 6; digit < path.len(); digit++) begin
          if (path[digit] >= "0" && path[digit] <= "7") begin
            bank = path[digit] - "0";
            break;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      update_latency_pkg::writes.push_back('{bank, $realtime, addr_in, wd_in});
    end
  end

endmodule

bind fakeram_256x64 update_latency_probe u_latency_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

module update_latency_tb;

  import update_latency_pkg::*;

  localparam int      PORTS  = 4;
  localparam int      BANKS  = 8;
  localparam realtime PERIOD = 1.0;

  // Cycles allowed for a write to appear, and quiet cycles after it
  localparam int TIMEOUT = 40;
  localparam int QUIET   = 12;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [PORTS-1:0]  up_valid = '0;
  logic [63:0]       up_data [PORTS];
  logic [PORTS-1:0]  up_ready;

  always #(PERIOD / 2) clk = !clk;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      up_data[port] = '0;
    end
  end

  xacc dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .rec0_valid (),
    .rec0_ready (1'b1),
    .rec0_data  (),
    .rec1_valid (),
    .rec1_ready (1'b1),
    .rec1_data  (),
    .rec2_valid (),
    .rec2_ready (1'b1),
    .rec2_data  (),
    .rec3_valid (),
    .rec3_ready (1'b1),
    .rec3_data  (),
    .rec4_valid (),
    .rec4_ready (1'b1),
    .rec4_data  (),
    .rec5_valid (),
    .rec5_ready (1'b1),
    .rec5_data  (),
    .rec6_valid (),
    .rec6_ready (1'b1),
    .rec6_data  (),
    .rec7_valid (),
    .rec7_ready (1'b1),
    .rec7_data  (),
    .stall      (),
    .idle       (),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   ()
  );

  // Update kinds: a FIRST word written alone, the same with RET, and an
  // add onto the word in the SRAM
  typedef enum int {FIRST, FIRST_RETURN, ADD} kind_t;

  int          limit;
  int          failures;
  int          worst   [BANKS];
  int          best    [BANKS];
  int          updates [BANKS];
  int          overall;
  logic [7:0]  row;
  logic [63:0] stored  [BANKS][256];

  function automatic logic [31:0] extend(logic [13:0] value);
    return {{18{value[13]}}, value};
  endfunction

  // Drives one update on a port and waits for its bank write. Edge 0 is the
  // rising edge at which up_valid is high, when the port register loads.
  task automatic send(int port, int bank, logic [7:0] row, kind_t kind);
    logic [13:0] real_part;
    logic [13:0] imaginary_part;
    logic [63:0] word;
    logic [63:0] expected;
    realtime     captured;
    int          waited;
    int          latency;

    real_part      = 14'($urandom);
    imaginary_part = 14'($urandom);
    word = '0;
    word[13:0]  = imaginary_part;
    word[27:14] = real_part;
    word[38:28] = {3'(bank), row};
    word[39]    = (kind != ADD);
    word[40]    = (kind == FIRST_RETURN);
    word[45:42] = 4'($urandom);
    word[47:46] = 2'($urandom);
    word[63:48] = 16'($urandom);

    if (kind == ADD) begin
      expected = {stored[bank][row][63:32] + extend(real_part),
                  stored[bank][row][31:0] + extend(imaginary_part)};
    end else begin
      expected = {extend(real_part), extend(imaginary_part)};
    end

    // Wait for the port to have room, then present the word for one cycle
    waited = 0;
    while (!up_ready[port]) begin
      @(negedge clk);
      if (++waited > TIMEOUT) begin
        $display("port %0d never ready FAIL", port);
        failures++;
        return;
      end
    end
    writes.delete();
    up_valid[port] <= 1'b1;
    up_data[port]  <= word;
    @(posedge clk);
    captured = $realtime;
    @(negedge clk);
    up_valid[port] <= 1'b0;
    up_data[port]  <= '0;

    // Exactly one write, to the right row and bank, with the right value
    waited = 0;
    while (writes.size() == 0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (QUIET) @(negedge clk);
    if (writes.size() != 1) begin
      $display("port %0d bank %0d row %0d %s: %0d writes FAIL", port, bank, row, kind.name(), writes.size());
      failures++;
      return;
    end
    if (writes[0].bank != bank || writes[0].row != row || writes[0].data !== expected) begin
      $display("port %0d bank %0d row %0d %s: wrote bank %0d row %0d data %h, expected %h FAIL",
               port, bank, row, kind.name(), writes[0].bank, writes[0].row, writes[0].data, expected);
      failures++;
      return;
    end
    stored[bank][row] = expected;

    latency = int'((writes[0].time_written - captured) / PERIOD);
    updates[bank]++;
    worst[bank] = (latency > worst[bank]) ? latency : worst[bank];
    best[bank]  = (latency < best[bank]) ? latency : best[bank];
  endtask

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 6;
    end
    failures = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      worst[bank]   = 0;
      best[bank]    = 1000;
      updates[bank] = 0;
    end

    // Reset
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    repeat (8) @(negedge clk);

    // Every bank from every port, one update at a time
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        row = 8'(37 * port + 5 * bank + 3);
        send(port, bank, row, FIRST);
        send(port, bank, row, ADD);
        send(port, bank, row, FIRST_RETURN);
        send(port, bank, row, ADD);
      end
    end

    // Results per bank
    overall = 0;
    $display("bank  updates  best  worst  limit  result");
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("%-5d %-8d %-5d %-6d %-6d %s", bank, updates[bank], best[bank], worst[bank], limit,
               (updates[bank] == 4 * PORTS && worst[bank] <= limit) ? "PASS" : "FAIL");
      if (updates[bank] != 4 * PORTS || worst[bank] > limit) begin
        failures++;
      end
      overall = (worst[bank] > overall) ? worst[bank] : overall;
    end
    if (failures == 0) begin
      $display("PASS worst %0d cycles, limit %0d", overall, limit);
    end else begin
      $display("FAIL worst %0d cycles, limit %0d, %0d failures", overall, limit, failures);
    end
    $finish;
  end

endmodule
