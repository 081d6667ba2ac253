// ============================================================================
// xeng_reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xeng_reset_x_tb;

  logic         clk = 1'b0;
  logic         rclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rrst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sof = 1'b0;
  logic [127:0] in_data = '0;
  logic         vis_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire          in_ready;
  wire          vis_valid;
  wire [127:0]  vis_data;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [7:0]    scan_out;
  integer       unknown = 0;
  integer       cycle;

  always #0.4705 clk = ~clk;
  always #4.0 rclk = ~rclk;

  xeng dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_sof    (in_sof),
    .in_data   (in_data),
    .vis_valid (vis_valid),
    .vis_ready (vis_ready),
    .vis_data  (vis_data),
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Control outputs
  task automatic sample(input string phase);
    // Icarus misjudges $isunknown on a concatenation, so each is tested alone
    if ($isunknown(in_ready) || $isunknown(vis_valid) || $isunknown(reg_ack)) begin
      unknown = unknown + 1;
      $display("unknown control output %s at %0t: in_ready=%b vis_valid=%b reg_ack=%b",
               phase, $time, in_ready, vis_valid, reg_ack);
    end
  endtask

  initial begin
    repeat (8) @(posedge rclk);
    rst_n  = 1'b1;
    rrst_n = 1'b1;

    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      sample("after reset");
    end

    // Read the identification register
    @(negedge rclk);
    reg_addr = 12'h000;
    reg_req  = 1'b1;
    for (cycle = 0; cycle < 400 && reg_ack !== 1'b1; cycle = cycle + 1) begin
      @(negedge clk);
      sample("during a read");
    end
    if (reg_ack !== 1'b1) begin
      unknown = unknown + 1;
      $display("no acknowledge for a read of the identification register");
    end
    if ($isunknown(reg_rdata)) begin
      unknown = unknown + 1;
      $display("unknown read data %h", reg_rdata);
    end
    @(negedge rclk);
    reg_req = 1'b0;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      sample("after a read");
    end

    if (unknown == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
