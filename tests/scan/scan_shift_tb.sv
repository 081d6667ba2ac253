// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_XENG
  localparam int CHAINS = 8;
`elsif LEVEL_XACC
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 1;
`endif

  // Cycles shifted past the expected length, so that a longer chain still
  // shows where its pattern comes out
  localparam int SLACK = 64;

  logic              clk = 1'b0;
  logic              rclk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #0.5 clk = !clk;
  always #0.5 rclk = !rclk;

  // Design under test, functional inputs held at 0
`ifdef LEVEL_XENG
  xeng dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .in_valid  (1'b0),
    .in_ready  (),
    .in_sof    (1'b0),
    .in_data   (128'd0),
    .vis_valid (),
    .vis_ready (1'b0),
    .vis_data  (),
    .rclk      (rclk),
    .rrst_n    (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (12'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`elsif LEVEL_XACC
  xacc dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .up0_valid  (1'b0),
    .up0_ready  (),
    .up0_data   (64'd0),
    .up1_valid  (1'b0),
    .up1_ready  (),
    .up1_data   (64'd0),
    .up2_valid  (1'b0),
    .up2_ready  (),
    .up2_data   (64'd0),
    .up3_valid  (1'b0),
    .up3_ready  (),
    .up3_data   (64'd0),
    .rec0_valid (),
    .rec0_ready (1'b0),
    .rec0_data  (),
    .rec1_valid (),
    .rec1_ready (1'b0),
    .rec1_data  (),
    .rec2_valid (),
    .rec2_ready (1'b0),
    .rec2_data  (),
    .rec3_valid (),
    .rec3_ready (1'b0),
    .rec3_data  (),
    .rec4_valid (),
    .rec4_ready (1'b0),
    .rec4_data  (),
    .rec5_valid (),
    .rec5_ready (1'b0),
    .rec5_data  (),
    .rec6_valid (),
    .rec6_ready (1'b0),
    .rec6_data  (),
    .rec7_valid (),
    .rec7_ready (1'b0),
    .rec7_data  (),
    .stall      (),
    .idle       (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  xtile dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .bc_valid  (1'b0),
    .bc_sof    (1'b0),
    .bc_sop    (1'b0),
    .bc_data   (128'd0),
    .bc_ready  (),
    .up_valid  (),
    .up_ready  (1'b0),
    .up_data   (),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (6'd0),
    .cfg_wdata (28'd0),
    .cfg_ack   (),
    .cfg_rdata (),
    .cfg_flush (1'b0),
    .idle      (),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0]),
    .scan_out  (scan_out[0])
  );
`endif

  int   length   [CHAINS];
  bit   invert   [CHAINS];
  bit   pattern  [CHAINS][$];
  bit   observed [CHAINS][$];
  int   cycles;
  int   seed;
  int   failures;
  int   count;

  // Errors of a chain if its pattern came out after delay cycles with the
  // given inversion
  function automatic int errors(int chain, int delay, bit inversion);
    int count = 0;
    for (int bit_index = 0; bit_index < pattern[chain].size(); bit_index++) begin
      if (observed[chain][bit_index + delay] != (pattern[chain][bit_index] ^ inversion)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    // Chain lengths and inversions from the netlist trace
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("chain %0d: no length or inversion given", chain);
        $display("FAIL");
        $finish;
      end
      cycles = (3 * length[chain] + SLACK > cycles) ? 3 * length[chain] + SLACK : cycles;
    end

    // Patterns of twice the chain length
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < 2 * length[chain]; bit_index++) begin
        pattern[chain].push_back(bit'($urandom));
      end
    end

    // Shift: scan_out is sampled and scan_in changes on the falling edge,
    // so the bit driven in cycle n is sampled in cycle n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] <= (cycle < pattern[chain].size()) ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Judge each chain; on a miss, look for the delay at which it matches
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = errors(chain, length[chain], invert[chain]);
      if (length[chain] <= 0) begin
        failures++;
        $display("chain %0d has no length, not checked FAIL", chain);
      end else if (count == 0) begin
        $display("chain %0d length %0d inverting %0d bits %0d errors 0 PASS",
                 chain, length[chain], invert[chain], pattern[chain].size());
      end else begin
        failures++;
        $display("chain %0d length %0d inverting %0d bits %0d errors %0d FAIL",
                 chain, length[chain], invert[chain], pattern[chain].size(), count);
        for (int delay = 0; delay <= length[chain] + SLACK; delay++) begin
          for (int inversion = 0; inversion < 2; inversion++) begin
            if (errors(chain, delay, bit'(inversion)) == 0) begin
              $display("chain %0d pattern seen after %0d cycles, inverting %0d",
                       chain, delay, inversion);
            end
          end
        end
      end
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
