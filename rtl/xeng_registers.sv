// ============================================================================
// xeng_registers.sv : register map, counters, flush and table access
// ============================================================================

module xeng_registers
  import xeng_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Register access
  input  logic                             access_start,
  input  logic                             access_we,
  input  logic [11:0]                      access_addr,
  input  logic [31:0]                      access_wdata,
  output logic                             access_done,
  output logic [31:0]                      access_rdata,

  // Tiles and accumulator
  output logic [TILES-1:0]                 cfg_req,
  output logic                             cfg_we,
  output logic [5:0]                       cfg_addr,
  output logic [TABLE_BITS-1:0]            cfg_wdata,
  input  logic [TILES-1:0]                 cfg_ack,
  input  logic [TILES-1:0][TABLE_BITS-1:0] cfg_rdata,
  output logic                             cfg_flush,
  input  logic [TILES-1:0]                 tile_idle,
  input  logic                             acc_idle,
  input  logic                             acc_stall,

  // Control
  output logic                             enable,
  output logic                             flush_busy,
  output logic [8:0]                       base_frames,

  // Status and events
  input  logic                             aligned,
  input  logic                             input_empty,
  input  logic                             output_empty,
  input  logic [7:0]                       queue_count,
  input  logic                             vector_taken,
  input  logic                             input_stall,
  input  logic                             sof_error,
  input  logic                             record_sent
);

  localparam logic [31:0] IDENTITY = 32'h5845_4E31;

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL          = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h002;
  localparam logic [11:0] ADDRESS_ERROR         = 12'h003;
  localparam logic [11:0] ADDRESS_BASE_FRAMES   = 12'h004;
  localparam logic [11:0] ADDRESS_VECTORS       = 12'h005;
  localparam logic [11:0] ADDRESS_RECORDS       = 12'h006;
  localparam logic [11:0] ADDRESS_INPUT_STALLS  = 12'h007;
  localparam logic [11:0] ADDRESS_UPDATE_STALLS = 12'h008;
  localparam logic [11:0] ADDRESS_QUEUE         = 12'h009;

  // --------------------------------------------------------------------------
  // Partition outputs
  // --------------------------------------------------------------------------

  logic [TILES-1:0]                 table_ack;
  logic [TILES-1:0][TABLE_BITS-1:0] table_rdata;
  logic [TILES-1:0]                 tiles_idle;
  logic                             accumulator_idle;
  logic                             update_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ack        <= '0;
      tiles_idle       <= '0;
      accumulator_idle <= 1'b0;
      update_stall     <= 1'b0;
    end else begin
      table_ack        <= cfg_ack;
      tiles_idle       <= tile_idle;
      accumulator_idle <= acc_idle;
      update_stall     <= acc_stall;
    end
  end

  always_ff @(posedge clk) begin
    table_rdata <= cfg_rdata;
  end

  // --------------------------------------------------------------------------
  // Decode and write checks
  // --------------------------------------------------------------------------

  table_word_t  table_word;
  logic         table_access;
  logic         word_allowed;
  logic [11:0]  last_bin;
  logic         register_write;
  logic         ctrl_write;
  logic         error_write;
  logic         base_write;
  logic         base_allowed;
  logic         flush_request;
  logic         flush_refused;
  logic         flush_go;
  logic         table_go;
  logic         table_refused;

  assign table_word   = access_wdata[TABLE_BITS-1:0];
  assign table_access = (access_addr[11:8] == 4'h1);
  assign last_bin     = {1'b0, table_word.base} + 12'(5'd31 >> table_word.merge);
  assign word_allowed = (access_wdata[31:19] == '0) &&
                        (table_word.merge <= 3'd4) &&
                        (last_bin <= 12'd2047);

  assign table_go      = access_start && table_access && (!access_we || word_allowed);
  assign table_refused = access_start && table_access && access_we && !word_allowed;

  assign register_write = access_start && access_we && !table_access;
  assign ctrl_write     = register_write && (access_addr == ADDRESS_CTRL);
  assign error_write    = register_write && (access_addr == ADDRESS_ERROR);
  assign base_write     = register_write && (access_addr == ADDRESS_BASE_FRAMES);
  assign base_allowed   = (access_wdata != 32'd0) && (access_wdata <= 32'd256);

  // A flush needs ENABLE low both before and after the write.
  assign flush_request = ctrl_write && access_wdata[1];
  assign flush_refused = flush_request && (enable || access_wdata[0] || flush_busy);
  assign flush_go      = flush_request && !flush_refused;

  // --------------------------------------------------------------------------
  // Control and error registers
  // --------------------------------------------------------------------------

  logic sof_flag;
  logic config_flag;
  logic config_error;

  assign config_error = flush_refused || (base_write && !base_allowed) || table_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      base_frames <= 9'd1;
      sof_flag    <= 1'b0;
      config_flag <= 1'b0;
    end else begin
      if (ctrl_write && !flush_refused) begin
        enable <= access_wdata[0];
      end
      if (base_write && base_allowed) begin
        base_frames <= access_wdata[8:0];
      end
      sof_flag    <= (sof_flag && !(error_write && access_wdata[0])) || sof_error;
      config_flag <= (config_flag && !(error_write && access_wdata[1])) || config_error;
    end
  end

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_HOLD,
    FLUSH_SETTLE
  } flush_state_t;

  flush_state_t flush_state;
  logic [2:0]   hold_count;

  // Hold for six cycles after the pulse so that the captured tile idle flags
  // have fallen before they are trusted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      hold_count  <= 3'd0;
      cfg_flush   <= 1'b0;
    end else begin
      cfg_flush <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_go) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (input_empty) begin
            cfg_flush   <= 1'b1;
            hold_count  <= 3'd0;
            flush_state <= FLUSH_HOLD;
          end
        end
        FLUSH_HOLD: begin
          hold_count <= hold_count + 3'd1;
          if (hold_count == 3'd5) begin
            flush_state <= FLUSH_SETTLE;
          end
        end
        default: begin
          if (&tiles_idle) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = (flush_state != FLUSH_IDLE);

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ISSUE,
    TABLE_WAIT
  } table_state_t;

  table_state_t table_state;
  logic         table_busy;
  logic         table_issue;
  logic         table_answer;
  logic         field_clk;

  // One table access is outstanding at a time. An access abandoned by a
  // register-port reset still owns the port until its acknowledge returns.
  assign table_answer = |table_ack;
  assign table_issue  = (table_state == TABLE_ISSUE) && !table_busy && !access_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      table_busy  <= 1'b0;
      cfg_req     <= '0;
    end else begin
      if (access_start && table_go) begin
        table_state <= TABLE_ISSUE;
      end else if (access_start) begin
        table_state <= TABLE_IDLE;
      end else if (table_issue) begin
        table_state <= TABLE_WAIT;
      end else if ((table_state == TABLE_WAIT) && table_answer) begin
        table_state <= TABLE_IDLE;
      end
      if (table_issue) begin
        table_busy <= 1'b1;
      end else if (table_answer) begin
        table_busy <= 1'b0;
      end
      for (int t = 0; t < TILES; t++) begin
        cfg_req[t] <= table_issue && (access_addr[7:6] == 2'(t));
      end
    end
  end

  xeng_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (table_issue),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    cfg_we    <= access_we;
    cfg_addr  <= access_addr[5:0];
    cfg_wdata <= access_wdata[TABLE_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] vectors;
  logic [31:0] records;
  logic [31:0] input_stalls;
  logic [31:0] update_stalls;
  logic [7:0]  queue_peak;

  xeng_counter u_vectors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (vector_taken),
    .count     (vectors)
  );

  xeng_counter u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (record_sent),
    .count     (records)
  );

  xeng_counter u_input_stalls (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (input_stall),
    .count     (input_stalls)
  );

  xeng_counter u_update_stalls (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (update_stall),
    .count     (update_stalls)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_peak <= 8'd0;
    end else if (queue_count > queue_peak) begin
      queue_peak <= queue_count;
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  logic       idle_now;
  logic [2:0] idle_count;
  logic       idle;

  // IDLE waits for eight quiet cycles, which covers a word in flight between
  // partitions while both ends already report idle.
  assign idle_now = input_empty && output_empty && (&tiles_idle) && accumulator_idle &&
                    !flush_busy;
  assign idle     = (&idle_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 3'd0;
    end else if (!idle_now) begin
      idle_count <= 3'd0;
    end else if (!idle) begin
      idle_count <= idle_count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and completion
  // --------------------------------------------------------------------------

  logic [31:0] register_value;

  always_comb begin
    case (access_addr)
      ADDRESS_ID:            register_value = IDENTITY;
      ADDRESS_CTRL:          register_value = {30'd0, flush_busy, enable};
      ADDRESS_STATUS:        register_value = {29'd0, aligned, flush_busy, idle};
      ADDRESS_ERROR:         register_value = {30'd0, config_flag, sof_flag};
      ADDRESS_BASE_FRAMES:   register_value = {23'd0, base_frames};
      ADDRESS_VECTORS:       register_value = vectors;
      ADDRESS_RECORDS:       register_value = records;
      ADDRESS_INPUT_STALLS:  register_value = input_stalls;
      ADDRESS_UPDATE_STALLS: register_value = update_stalls;
      ADDRESS_QUEUE:         register_value = {8'd0, queue_peak, 8'd0, queue_count};
      default:               register_value = 32'd0;
    endcase
  end

  // A register access completes in its start cycle, a table access when the
  // tile acknowledges.
  assign access_done  = access_start ? !table_go :
                        ((table_state == TABLE_WAIT) && table_answer);
  assign access_rdata = access_start ? register_value :
                        {{(32-TABLE_BITS){1'b0}}, table_rdata[access_addr[7:6]]};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  table_single: assert property (@(posedge clk) disable iff (!rst_n)
    !(table_issue && table_busy));

  table_answer_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    (table_ack & (table_ack - 1'b1)) == '0);

endmodule
