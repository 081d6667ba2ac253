// ============================================================================
// xeng_register_port.sv : register port handshake across rclk and clk
// ============================================================================

module xeng_register_port (
  // Register port, rclk
  input  logic        rclk,
  input  logic        port_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side, clk
  input  logic        clk,
  input  logic        handshake_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        access_start,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request_flag;
  logic        answer_flag;
  logic        request_seen;
  logic        answer_seen;
  logic [31:0] read_data;

  // --------------------------------------------------------------------------
  // rclk side
  // --------------------------------------------------------------------------

  logic        request_held;
  logic        port_busy;
  logic        field_clk;
  logic        field_we;
  logic [11:0] field_addr;
  logic [31:0] field_wdata;
  logic        rdata_clk;
  logic        answer_taken;

  assign port_busy    = request_flag || reg_ack || answer_seen;
  assign answer_taken = request_flag && answer_seen;

  always_ff @(posedge rclk) begin
    if (!port_rst_n) begin
      request_held <= 1'b0;
    end else begin
      request_held <= reg_req;
    end
  end

  // The fields follow the port while no access is open and hold from the
  // edge that raises the request flag until the handshake has closed.
  xeng_clock_gate u_field_gate (
    .clk         (rclk),
    .enable      (!port_busy),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_we    <= reg_we;
    field_addr  <= reg_addr;
    field_wdata <= reg_wdata;
  end

  always_ff @(posedge rclk) begin
    if (!port_rst_n) begin
      request_flag <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      if (request_held && !port_busy) begin
        request_flag <= 1'b1;
      end else if (answer_taken) begin
        request_flag <= 1'b0;
      end
      if (answer_taken) begin
        reg_ack <= 1'b1;
      end else if (!request_held) begin
        reg_ack <= 1'b0;
      end
    end
  end

  xeng_sync u_answer_sync (
    .clk   (rclk),
    .rst_n (port_rst_n),
    .d     (answer_flag),
    .q     (answer_seen)
  );

  xeng_clock_gate u_rdata_gate (
    .clk         (rclk),
    .enable      (answer_taken),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_data;
  end

  // --------------------------------------------------------------------------
  // clk side
  // --------------------------------------------------------------------------

  logic       access_busy;
  logic       start;
  logic [2:0] live_count;
  logic       core_live;
  logic       access_clk;
  logic       read_clk;
  logic       finish;

  xeng_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_flag),
    .q     (request_seen)
  );

  // Core out of reset for four cycles
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      live_count <= 3'd0;
    end else if (!core_live) begin
      live_count <= live_count + 3'd1;
    end
  end

  assign core_live = live_count[2];

  // A core reset drops the access in progress. The request is still seen, so
  // the access starts again from the beginning once the core is live.
  assign start  = request_seen && !access_busy && !answer_flag && core_live && core_rst_n;
  assign finish = access_busy && access_done && core_rst_n;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      access_start <= 1'b0;
      access_busy  <= 1'b0;
      answer_flag  <= 1'b0;
    end else begin
      access_start <= start;
      if (start) begin
        access_busy <= 1'b1;
      end else if (!core_rst_n || finish) begin
        access_busy <= 1'b0;
      end
      if (finish) begin
        answer_flag <= 1'b1;
      end else if (!request_seen) begin
        answer_flag <= 1'b0;
      end
    end
  end

  xeng_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we    <= field_we;
    access_addr  <= field_addr;
    access_wdata <= field_wdata;
  end

  xeng_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_rdata;
  end

endmodule
