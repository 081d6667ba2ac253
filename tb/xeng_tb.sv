// ============================================================================
// xeng_tb.sv : self-checking top-level testbench of the X-engine slice
// ============================================================================

`timescale 1ns/1ps

module xeng_tb;
  import xeng_tb_pkg::*;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic         in_sof;
  logic [127:0] in_data;
  logic         vis_valid;
  logic         vis_ready;
  logic [127:0] vis_data;
  logic         rclk;
  logic         rrst_n;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real RCLK_PERIOD_NS = 8.0;
  localparam int  ACCESS_LIMIT   = 3000;
  localparam int  ERROR_LIMIT    = 25;
  localparam real HOST_DELAY_NS  = 1.0;

  // Worst cycles per 1000 vectors of record on a table that keeps the bank rule
  localparam int  RATE_OF_RECORD = 2002;

  string       test_name = "workload";
  int unsigned seed      = 1;
  real         period_ns = 0.941;

  // Inputs change a fifth of a period after the edge, so that flops on
  // gated clocks, which Verilator may evaluate after the bench's own
  // assignments, still see the old value.
  real         drive_delay_ns = 0.188;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The core period is split into whole picoseconds so that one period is
  // exactly the requested value.
  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    drive_delay_ns = period_ps / 5 / 1000.0;
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    rclk = 1'b0;
    #1.3;
    forever begin
      #(RCLK_PERIOD_NS / 2.0);
      rclk = 1'b1;
      #(RCLK_PERIOD_NS / 2.0);
      rclk = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int          errors = 0;
  longint      cycle  = 0;

  random_source data_rng;
  random_source valid_rng;
  random_source ready_rng;
  random_source host_rng;
  random_source plan_rng;

  // Input driver
  bit          drive_on        = 0;
  int          drive_valid_pct = 100;
  int          drive_pos       = 0;
  int          drive_stop_at   = 0;
  bit          drive_jump      = 0;
  int          drive_jump_to   = 0;
  bit          sof_flip [int];

  // Output driver
  int          ready_pct  = 100;
  bit          ready_hold = 0;

  // Stretches of vis_ready low, placed by vectors taken from a frame start
  int          stretch_after   [$];
  int          stretch_cycles  [$];
  longint      stretch_begin   [$];
  longint      stretch_return  [$];
  bit          stretch_armed    = 0;
  bit          stretch_counting = 0;
  bit          stretch_on       = 0;
  int          stretch_left     = 0;
  int unsigned stretch_vectors  = 0;

  // Gaps of in_valid low, one after each stretch: a gap of gap_cycles
  // cycles starts gap_wait cycles after vis_ready rises (none where 0)
  int          gap_wait       [$];
  int          gap_cycles     [$];
  longint      gap_end        [$];
  int          gap_start_in   = 0;
  int          gap_left       = 0;
  bit          drive_gap      = 0;

  // Port tallies since the last core reset
  real         measured_rate = 0.0;
  int unsigned vectors_taken = 0;
  int unsigned records_seen  = 0;
  int unsigned bin_records [BINS];
  int unsigned stalls_low    = 0;
  int unsigned stalls_high   = 0;
  int          enable_windows = 0;
  int unsigned taken_in_port_reset = 0;
  longint      last_take_cycle = 0;
  longint      open_record_cycle = 0;
  longint      request_cycle = 0;
  longint      flush_request_cycle = 0;
  longint      sof_cycles  [$];
  longint      sof_vectors [$];
  realtime     sof_times   [$];

  // ENABLE as known from the register port
  bit          enable_off = 1;
  bit          enable_on  = 0;

  // Reset tracking
  int          core_low_edges  = 0;
  int          core_high_edges = 0;
  bit          core_reset_seen = 0;
  bit          core_quiet      = 0;
  realtime     core_assert_time  = 0;
  realtime     core_release_time = 0;
  int          port_low_edges  = 0;
  int          port_high_edges = 0;
  bit          port_reset_seen = 0;

  // Output hold rule
  bit           output_hold = 0;
  logic [127:0] output_held = '0;

  // Register handshake
  bit          request_seen = 0;
  bit          ack_seen     = 0;
  bit          request_acked = 0;
  realtime     last_ack_time = 0;

  // ==========================================================================
  // Reference model
  // ==========================================================================
  logic [31:0]  table_shadow [TILES][TABLE_WORDS];
  bit           tables_written = 0;
  int           pair_i   [BASELINES];
  int           pair_j   [BASELINES];
  int           block_re [BASELINES];
  int           block_im [BASELINES];
  int           bin_re     [BINS];
  int           bin_im     [BINS];
  int           bin_period [BINS];
  bit           bin_valid  [BINS];
  int           bin_owner  [BINS];
  bit           slot_open  [BASELINES];
  int           slot_start [BASELINES];
  logic [13:0]  slot_pool  [BASELINES];
  int           slot_owner [BASELINES];
  int           owner_count = 0;
  logic [127:0] expected   [BINS][$];
  int           expected_tile  [BINS][$];
  longint       expected_issue [BINS][$];
  longint       issue_count = 0;
  longint       last_issue [TILES][BANKS];
  int           expected_count = 0;
  int           expected_total = 0;
  bit           model_aligned = 0;
  int           model_n = 0;
  int           model_base_frames = 1;
  bit           model_sof_error = 0;
  bit           cfg_error_expected = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("run %s stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_record(int bin, int baseline, bit flush);
    expected[bin].push_back(make_record(bin_re[bin], bin_im[bin], bin, pair_i[baseline],
                                        pair_j[baseline], flush, bin_period[bin]));
    expected_tile[bin].push_back(baseline / SLOTS);
    expected_issue[bin].push_back(issue_count++);
    expected_count++;
    expected_total++;
  endfunction

  // One block of channel c in frame f has been taken. A slot keeps its
  // period across a change of CADENCE, and its period under way ends at the
  // first base period that begins once it has lasted D base periods. A slot
  // switched on or moved to another pool sends nothing until the next base
  // period, where it starts afresh under a new owner tag, so that bins
  // written under its old word return nothing.
  function automatic void model_block(int channel, int frame);
    logic [31:0] word;
    int          merge;
    int          cadence;
    int          base_period;
    bit          period_edge;
    int          bin;
    base_period = frame / model_base_frames;
    period_edge = channel == 0 && frame % model_base_frames == 0;
    for (int k = 0; k < BASELINES; k++) begin
      word = table_shadow[k / SLOTS][k % SLOTS];
      if (!word[18])
        continue;
      merge   = int'(word[13:11]);
      cadence = int'(word[17:14]) + 1;
      bin     = int'(word[10:0]) + (channel >> merge);

      // period bookkeeping
      if (slot_pool[k] != word[13:0])
        slot_open[k] = 1'b0;
      if (!slot_open[k]) begin
        if (!period_edge)
          continue;
        slot_open[k]  = 1'b1;
        slot_start[k] = base_period;
        slot_pool[k]  = word[13:0];
        slot_owner[k] = ++owner_count;
      end else if (period_edge && base_period - slot_start[k] >= cadence) begin
        slot_start[k] += cadence * ((base_period - slot_start[k]) / cadence);
      end

      if (frame == slot_start[k] * model_base_frames && channel % (1 << merge) == 0) begin
        if (bin_valid[bin] && bin_owner[bin] == slot_owner[k])
          expect_record(bin, k, 1'b0);
        bin_re[bin]     = block_re[k];
        bin_im[bin]     = block_im[k];
        bin_period[bin] = slot_start[k];
        bin_valid[bin]  = 1'b1;
        bin_owner[bin]  = slot_owner[k];
      end else begin
        if (!bin_valid[bin] || bin_owner[bin] != slot_owner[k])
          fail($sformatf("model: bin %0d updated before its first update", bin));
        bin_re[bin] += block_re[k];
        bin_im[bin] += block_im[k];
      end
    end
  endfunction

  function automatic void model_take(logic [127:0] data, logic sof);
    int re [ANTENNAS];
    int im [ANTENNAS];
    int sample;
    if (!model_aligned) begin
      if (!sof)
        return;
      model_aligned = 1'b1;
      model_n = 0;
    end else if (sof != (model_n % FRAME == 0)) begin
      model_sof_error = 1'b1;
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      re[a] = int'($signed(data[8 * a + 4 +: 4]));
      im[a] = int'($signed(data[8 * a +: 4]));
    end
    sample = model_n % SAMPLES;
    for (int k = 0; k < BASELINES; k++) begin
      if (sample == 0) begin
        block_re[k] = 0;
        block_im[k] = 0;
      end
      block_re[k] += re[pair_i[k]] * re[pair_j[k]] + im[pair_i[k]] * im[pair_j[k]];
      block_im[k] += im[pair_i[k]] * re[pair_j[k]] - re[pair_i[k]] * im[pair_j[k]];
    end
    if (sample == SAMPLES - 1)
      model_block((model_n / SAMPLES) % CHANNELS, model_n / FRAME);
    model_n++;
  endfunction

  // Records of a flush, taken with ENABLE clear so that the model is final.
  // A slot returns only bins that it wrote under its present pool.
  function automatic void model_flush();
    logic [31:0] word;
    int          first;
    int          count;
    count = expected_total;
    for (int k = 0; k < BASELINES; k++) begin
      word = table_shadow[k / SLOTS][k % SLOTS];
      if (!word[18] || !slot_open[k] || slot_pool[k] != word[13:0])
        continue;
      first = int'(word[10:0]);
      for (int bin = first; bin < first + (CHANNELS >> word[13:11]); bin++)
        if (bin_valid[bin] && bin_owner[bin] == slot_owner[k])
          expect_record(bin, k, bin_period[bin] == slot_start[k]);
    end
    for (int bin = 0; bin < BINS; bin++)
      bin_valid[bin] = 1'b0;
    for (int k = 0; k < BASELINES; k++)
      slot_open[k] = 1'b0;
    model_aligned = 1'b0;
    $display("[%0.3f ns] flush expects %0d records", $realtime, expected_total - count);
  endfunction

  function automatic void model_reset();
    for (int bin = 0; bin < BINS; bin++) begin
      bin_valid[bin]   = 1'b0;
      bin_records[bin] = 0;
      expected[bin].delete();
      expected_tile[bin].delete();
      expected_issue[bin].delete();
    end
    for (int k = 0; k < BASELINES; k++)
      slot_open[k] = 1'b0;
    expected_count      = 0;
    for (int tile = 0; tile < TILES; tile++)
      for (int bank = 0; bank < BANKS; bank++)
        last_issue[tile][bank] = -1;
    model_aligned       = 1'b0;
    model_n             = 0;
    model_base_frames   = 1;
    model_sof_error     = 1'b0;
    cfg_error_expected  = 1'b0;
    vectors_taken       = 0;
    records_seen        = 0;
    stalls_low          = 0;
    stalls_high         = 0;
    enable_windows      = 0;
    enable_off          = 1'b1;
    enable_on           = 1'b0;
    sof_cycles.delete();
    sof_vectors.delete();
    sof_times.delete();
  endfunction

  function automatic void receive(logic [127:0] record);
    int bin;
    int found;
    int tile;
    int bank;
    bin = int'(record[74:64]);
    records_seen++;
    bin_records[bin]++;
    if (!record[83])
      open_record_cycle = cycle;
    if (expected[bin].size() == 0) begin
      fail($sformatf("unexpected record: %s", describe(record)));
      return;
    end
    if (record !== expected[bin][0]) begin
      found = -1;
      for (int index = 1; index < expected[bin].size() && found < 0; index++)
        if (record === expected[bin][index])
          found = index;
      if (found > 0)
        fail($sformatf("record out of period order: %s, expected first %s", describe(record),
                       describe(expected[bin][0])));
      else
        fail($sformatf("record mismatch: seen %s, expected %s", describe(record),
                       describe(expected[bin][0])));
    end else begin
      tile = expected_tile[bin][0];
      bank = bin / BANK_BINS;
      if (expected_issue[bin][0] < last_issue[tile][bank])
        fail($sformatf("record of tile %0d overtook an earlier update of the tile to bank %0d: %s",
                       tile, bank, describe(record)));
      else
        last_issue[tile][bank] = expected_issue[bin][0];
    end
    void'(expected[bin].pop_front());
    void'(expected_tile[bin].pop_front());
    void'(expected_issue[bin].pop_front());
    expected_count--;
  endfunction

  // ==========================================================================
  // Design assertions before the first reset
  // ==========================================================================
  // The design's assertions are disabled while the synchronized core reset is
  // low, but that reset is made by flops without a reset of their own: in a
  // run that starts from random flop values it reads high, with random state
  // behind it, until the external reset has passed the synchronizer and the
  // partitions' reset registers, four edges in all. The assertions are held
  // off from time zero until the first core reset has been low for eight
  // edges, and are on for the rest of the run.
  bit assertions_on = 0;
  initial $assertoff;
  always @(posedge clk)
    if (!assertions_on && !rst_n && core_low_edges >= 8) begin
      $asserton;
      assertions_on = 1'b1;
    end

  // ==========================================================================
  // Core clock: input driver, output monitor, reset checks
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;

    // reset windows
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4)
        core_reset_seen = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end
    core_quiet = core_reset_seen && ((!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges <= 4));
    if (core_reset_seen) begin
      if ($isunknown({in_ready, vis_valid}))
        fail("in_ready or vis_valid unknown after reset");
      if (core_quiet && (in_ready || vis_valid))
        fail($sformatf("in_ready %b vis_valid %b during core reset", in_ready, vis_valid));
      if (rst_n && core_high_edges == 1)
        model_reset();
    end

    // input link
    if (core_reset_seen && in_valid && in_ready) begin
      if (enable_off)
        fail("vector taken while ENABLE is clear");
      if (!rrst_n)
        taken_in_port_reset++;
      if (in_sof) begin
        sof_cycles.push_back(cycle);
        sof_vectors.push_back(longint'(vectors_taken));
        sof_times.push_back($realtime);
      end
      vectors_taken++;
      last_take_cycle = cycle;
      if (stretch_armed && (stretch_counting || in_sof)) begin
        stretch_counting = 1'b1;
        stretch_vectors++;
      end
      model_take(in_data, in_sof);
    end
    if (core_reset_seen && in_valid && !in_ready) begin
      if (enable_on)
        stalls_low++;
      if (!enable_off)
        stalls_high++;
    end
    if (!in_valid || (in_ready && core_reset_seen)) begin
      if (drive_jump) begin
        drive_pos  = drive_jump_to;
        drive_jump = 1'b0;
      end
      if (drive_on && drive_pos < drive_stop_at && valid_rng.below(100) < drive_valid_pct
          && !drive_gap) begin
        in_valid <= #(drive_delay_ns) 1'b1;
        in_data  <= #(drive_delay_ns) data_rng.vector();
        in_sof   <= #(drive_delay_ns) (drive_pos % FRAME == 0) ^ sof_flip.exists(drive_pos);
        drive_pos++;
      end else begin
        in_valid <= #(drive_delay_ns) 1'b0;
        in_sof   <= #(drive_delay_ns) 1'b0;
      end
    end

    // visibility output
    if (core_reset_seen && vis_valid && vis_ready)
      receive(vis_data);
    if (core_reset_seen && output_hold && rst_n && core_high_edges > 4) begin
      if (!vis_valid)
        fail("vis_valid fell before the record was taken");
      else if (vis_data !== output_held)
        fail("vis_data changed while vis_valid was high and vis_ready low");
    end
    output_hold = core_reset_seen && rst_n && vis_valid && !vis_ready;
    output_held = vis_data;

    // scheduled stretches of vis_ready low
    if (stretch_on && stretch_left == 0) begin
      ready_hold = 1'b0;
      stretch_on = 1'b0;
      stretch_return.push_back(cycle);
      gap_start_in = gap_wait[stretch_return.size() - 1];
      gap_left     = gap_cycles[stretch_return.size() - 1];
      if (gap_left == 0)
        gap_end.push_back(cycle);
    end
    drive_gap = 1'b0;
    if (gap_left > 0) begin
      if (gap_start_in > 0) begin
        gap_start_in--;
      end else begin
        drive_gap = 1'b1;
        gap_left--;
        if (gap_left == 0)
          gap_end.push_back(cycle + 1);
      end
    end
    if (!stretch_on && stretch_begin.size() < stretch_after.size()
        && stretch_vectors >= stretch_after[stretch_begin.size()]) begin
      stretch_on   = 1'b1;
      stretch_left = stretch_cycles[stretch_begin.size()];
      stretch_begin.push_back(cycle);
    end
    if (stretch_on) begin
      ready_hold = 1'b1;
      stretch_left--;
    end
    vis_ready <= #(drive_delay_ns) !ready_hold && ready_rng.below(100) < ready_pct;
  end

  // ==========================================================================
  // Register clock: handshake and reset checks
  // ==========================================================================
  always @(posedge rclk) begin
    if (!rrst_n) begin
      port_low_edges++;
      port_high_edges = 0;
      if (port_low_edges >= 4)
        port_reset_seen = 1'b1;
    end else begin
      port_low_edges = 0;
      if (port_high_edges < 1000000)
        port_high_edges++;
    end
    if (port_reset_seen) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown after reset");
      if (!rrst_n && port_low_edges >= 4 && reg_ack)
        fail("reg_ack high during register-port reset");
      if (!rst_n && core_reset_seen && reg_ack
          && $realtime - core_assert_time > 3.0 * period_ns + 3.0 * RCLK_PERIOD_NS)
        fail("reg_ack high during core reset");
      if (rrst_n && port_high_edges > 1) begin
        if (reg_req && !request_seen)
          request_acked = 1'b0;
        if (reg_ack && !ack_seen) begin
          if (!reg_req)
            fail("reg_ack rose without a request");
          else if (request_acked)
            fail("second reg_ack for one request");
          request_acked = 1'b1;
        end
        if (!reg_ack && ack_seen && reg_req && rst_n)
          fail("reg_ack fell while reg_req was high");
      end
    end
    request_seen = reg_req;
    ack_seen     = reg_ack;
  end

  // ==========================================================================
  // Register host
  // ==========================================================================
  // An access that a register-port reset interrupts is abandoned, as the
  // host's own logic would be reset with it. Requests change 1 ns after the
  // rclk edge because Verilator lets a flop see a value that a suspended
  // task assigns on the same edge.
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done  = 1'b0;
    rdata = '0;
    while (!rrst_n)
      @(posedge rclk);
    @(posedge rclk);
    #(HOST_DELAY_NS);
    request_cycle = cycle;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = write ? wdata : host_rng.next();
    waited = 0;
    forever begin
      @(posedge rclk);
      if (!rrst_n) begin
        #(HOST_DELAY_NS);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no reg_ack for access to %h", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    last_ack_time = $realtime;
    #(HOST_DELAY_NS);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge rclk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("reg_ack stuck high after access to %h", addr));
        return;
      end
    end while (reg_ack && rrst_n);
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, addr, data, unused, done);
    if (!done)
      fail($sformatf("write to %h not completed", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
    if (!done)
      fail($sformatf("read of %h not completed", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %h at %h, expected %h (mask %h)", what, data, addr, value, mask));
  endtask

  task automatic error_expect(input string what);
    reg_expect(ADDR_ERROR, {30'b0, cfg_error_expected, model_sof_error}, what);
  endtask

  task automatic clear_errors();
    reg_write(ADDR_ERROR, 32'h3);
    cfg_error_expected = 1'b0;
    model_sof_error    = 1'b0;
  endtask

  // A slot switched on or off, or moved to another pool, starts afresh
  task automatic table_write(input int tile, input int slot, input logic [31:0] word);
    reg_write(table_address(tile, slot), word);
    if (slot < SLOTS && {word[18], word[13:0]}
                        != {table_shadow[tile][slot][18], table_shadow[tile][slot][13:0]})
      slot_open[tile * SLOTS + slot] = 1'b0;
    table_shadow[tile][slot] = word;
  endtask

  // A refused write changes nothing and sets CFG_ERR
  task automatic refused_write(input logic [11:0] addr, input logic [31:0] data,
                               input logic [31:0] unchanged, input string what);
    reg_write(addr, data);
    cfg_error_expected = 1'b1;
    error_expect({what, ": CFG_ERR"});
    reg_expect(addr, unchanged, {what, ": value kept"});
    reg_write(ADDR_ERROR, 32'h2);
    cfg_error_expected = 1'b0;
  endtask

  // ==========================================================================
  // Control steps
  // ==========================================================================
  task automatic set_enable(input bit on);
    if (on) begin
      enable_off = 1'b0;
      enable_windows++;
    end else begin
      enable_on = 1'b0;
    end
    reg_write(ADDR_CTRL, {31'b0, on});
    if (on)
      enable_on = 1'b1;
    else
      enable_off = 1'b1;
  endtask

  task automatic start_flush();
    if (!enable_off)
      fail("bench: flush requested with ENABLE set");
    model_flush();
    reg_write(ADDR_CTRL, 32'h2);
    flush_request_cycle = request_cycle;
  endtask

  task automatic wait_status_idle(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > 3000) begin
        fail($sformatf("%s: STATUS stays %h", what, status));
        break;
      end
    end while (!status[STATUS_IDLE] || status[STATUS_FLUSH_BUSY]);
    repeat (64)
      @(posedge clk);
  endtask

  function automatic void check_expected(string what);
    int listed;
    if (expected_count != 0) begin
      fail($sformatf("%s: %0d expected records not seen", what, expected_count));
      listed = 0;
      for (int bin = 0; bin < BINS && listed < 6; bin++)
        if (expected[bin].size() != 0) begin
          $display("  missing %s", describe(expected[bin][0]));
          listed++;
        end
    end
  endfunction

  task automatic wait_idle(input string what);
    wait_status_idle(what);
    check_expected(what);
    $display("[%0.3f ns] %s: idle, %0d records so far", $realtime, what, records_seen);
  endtask

  // Point the driver at a stream position once its current word is taken
  task automatic stream_from(input int position);
    drive_jump_to = position;
    drive_jump    = 1'b1;
  endtask

  task automatic run_to(input int position);
    drive_stop_at = position;
    drive_on      = 1'b1;
    while (drive_jump || drive_pos < position || in_valid)
      @(posedge clk);
  endtask

  task automatic wait_model(input int position);
    while (!(model_aligned && model_n >= position))
      @(posedge clk);
  endtask

  function automatic int next_frame_start();
    return (drive_pos / FRAME + 1) * FRAME;
  endfunction

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_assert_time = $realtime;
    enable_on = 1'b0;
    repeat (cycles)
      @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic port_reset_pulse(input int cycles);
    @(posedge rclk);
    #2.7;
    rrst_n = 1'b0;
    repeat (cycles)
      @(posedge rclk);
    #3.1;
    rrst_n = 1'b1;
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================
  function automatic table_plan random_settings(int use_pct, int merge_low, int merge_high,
                                                int cadences [$]);
    table_plan plan = new();
    for (int k = 0; k < BASELINES; k++) begin
      plan.en[k]      = plan_rng.below(100) < use_pct;
      plan.merge[k]   = merge_low + plan_rng.below(merge_high - merge_low + 1);
      plan.cadence[k] = cadences[plan_rng.below(cadences.size())];
    end
    return plan;
  endfunction

  function automatic table_plan random_plan(int use_pct, int merge_low, int merge_high,
                                            int cadences [$]);
    table_plan plan = random_settings(use_pct, merge_low, merge_high, cadences);
    if (!plan.place_fit())
      fail("table builder found no placement");
    return plan;
  endfunction

  // Every baseline in use, with a given number of pools of each merge
  function automatic table_plan mixed_plan(int counts [5], int cadences [$]);
    table_plan plan = new();
    int        merges [$];
    int        pick;
    int        swap;
    for (int merge = 0; merge < 5; merge++)
      repeat (counts[merge]) merges.push_back(merge);
    if (merges.size() != BASELINES)
      fail($sformatf("bench: merge mix holds %0d baselines", merges.size()));
    for (int k = BASELINES - 1; k > 0; k--) begin
      pick = plan_rng.below(k + 1);
      swap = merges[k];
      merges[k] = merges[pick];
      merges[pick] = swap;
    end
    for (int k = 0; k < BASELINES; k++) begin
      plan.en[k]      = 1'b1;
      plan.merge[k]   = merges[k];
      plan.cadence[k] = cadences[plan_rng.below(cadences.size())];
    end
    if (!plan.place())
      fail("table builder found no placement");
    return plan;
  endfunction

  function automatic void check_plan(table_plan plan, bit legal);
    int load;
    load = plan.worst_bank_load();
    $display("table: %0d baselines in use, %0d bins, worst bank load %0d per block",
             plan.in_use(), plan.total_bins(), load);
    if (!plan.pools_disjoint())
      fail("table builder made overlapping pools");
    if (legal && load > BANK_LIMIT)
      fail($sformatf("table breaks the bank rule: %0d updates per block in one bank", load));
    if (!legal && load <= BANK_LIMIT)
      fail("bank rule check accepted a table that breaks it");
  endfunction

  // Every word of every tile, the slots without effect included
  task automatic write_tables(input logic [31:0] words [TILES][TABLE_WORDS]);
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        table_write(tile, slot, words[tile][slot]);
    tables_written = 1'b1;
    error_expect("after table load");
  endtask

  // Only the words that differ, once every word has been written
  task automatic change_tables(input logic [31:0] words [TILES][TABLE_WORDS]);
    if (!tables_written) begin
      write_tables(words);
      return;
    end
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        if (table_shadow[tile][slot] !== words[tile][slot])
          table_write(tile, slot, words[tile][slot]);
  endtask

  task automatic load_plan(table_plan plan);
    for (int k = 0; k < BASELINES; k++)
      table_write(k / SLOTS, k % SLOTS, plan.word(k));
    error_expect("after table load");
  endtask

  // ==========================================================================
  // Judging
  // ==========================================================================
  task automatic report_rate(input string name, input int first, input int last, input bit figure);
    longint cycles;
    longint vectors;
    int     frames;
    frames = last - first;
    if (sof_cycles.size() <= last) begin
      fail($sformatf("%s: only %0d frame starts seen", name, sof_cycles.size()));
      return;
    end
    cycles  = sof_cycles[last] - sof_cycles[first];
    vectors = sof_vectors[last] - sof_vectors[first];
    if (vectors != longint'(FRAME * frames))
      fail($sformatf("%s: %0d vectors between frame starts %0d and %0d", name, vectors, first, last));
    $display("%s over frames %0d to %0d: %0d cycles for %0d vectors", name, first, last, cycles, vectors);
    measured_rate = real'(cycles) / real'(vectors);
    if (figure)
      $display("FIGURE %s %0.3f", name, real'(cycles) / real'(vectors));
    else
      $display("%s %0.3f", name, real'(cycles) / real'(vectors));
  endtask

  // Rated input of one vector every two cycles, judged as printed
  function automatic void check_rate(string name);
    if ($rtoi(measured_rate * 1000.0 + 0.5) > 2000)
      fail($sformatf("%s of %0.3f is above the rated 2.000 for a table that keeps the bank rule",
                     name, measured_rate));
  endfunction

  // Bounds from the ENABLE writes, with a few cycles for the port flops
  task automatic check_input_stalls();
    logic [31:0] value;
    int unsigned slack;
    slack = 6 * enable_windows + 6;
    reg_read(ADDR_INPUT_STALLS, value);
    $display("INPUT_STALLS %0d, port count %0d to %0d", value, stalls_low, stalls_high);
    if (value + slack < stalls_low || value > stalls_high + slack)
      fail($sformatf("INPUT_STALLS %0d outside %0d to %0d", value, stalls_low, stalls_high));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    reg_expect(ADDR_VECTORS, vectors_taken, "VECTORS");
    reg_expect(ADDR_RECORDS, records_seen, "RECORDS");
    reg_read(ADDR_QUEUE, value);
    $display("QUEUE %0d now, %0d highest", value[7:0], value[23:16]);
    if (value[7:0] != 0 || int'(value[23:16]) > QUEUE_DEPTH || value[15:8] != 0 || value[31:24] != 0)
      fail($sformatf("QUEUE reads %h at rest", value));
    reg_expect(ADDR_STATUS, 32'h1, "STATUS at rest");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL at rest");
    error_expect("ERROR at rest");
  endtask

  // Return every open period, then judge
  task automatic finish_run();
    if (!enable_off)
      set_enable(1'b0);
    ready_hold = 1'b0;
    start_flush();
    wait_idle("end of run");
    check_counters();
    repeat (200)
      @(posedge clk);
    if (expected_count != 0)
      fail($sformatf("%0d records still expected", expected_count));
    $display("run %s: %0d vectors, %0d records, %0d errors", test_name, vectors_taken,
             records_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Every baseline in use, with six banks at the bank rule's limit
  task automatic test_workload();
    table_plan plan = mixed_plan('{27, 27, 27, 27, 28}, '{1, 1, 1, 2});
    check_plan(plan, 1'b1);
    load_plan(plan);
    drive_valid_pct = 100;
    ready_pct       = 100;
    stream_from(FRAME - 3);
    set_enable(1'b1);
    run_to(FRAME + 4 * FRAME + 320);
    report_rate("cycles_per_vector", 1, 4, 1'b1);
    $display("FIGURE steady_start_ns %0.1f", sof_times[1]);
    $display("FIGURE steady_end_ns %0.1f", sof_times[4]);
    check_rate("cycles_per_vector");
    set_enable(1'b0);
    check_input_stalls();
    finish_run();
  endtask

  // Every baseline in use and dumping on channel 0 of every frame
  task automatic test_rollover();
    table_plan plan = mixed_plan('{20, 40, 50, 26, 0}, '{1});
    check_plan(plan, 1'b1);
    load_plan(plan);
    drive_valid_pct = 100;
    ready_pct       = 100;
    stream_from(FRAME - 3);
    set_enable(1'b1);
    run_to(FRAME + 3 * FRAME + 320);
    report_rate("rollover_cycles_per_vector", 1, 3, 1'b1);
    check_rate("rollover_cycles_per_vector");
    finish_run();
  endtask

  // Two pools of every tile fill bank 5 with merge 0 and a cadence of 1, so
  // every block brings first updates with return from four tiles to it
  task automatic test_backpressure();
    logic [31:0] value;
    logic [31:0] stalls_first;
    logic [31:0] stalls_last;
    longint      first_start;
    longint      first_end;
    longint      last_start;
    longint      last_end;
    longint      stalls;
    int unsigned taken;
    int unsigned held;
    int          waited;
    int          k;
    int          bank_slots [2] = '{6, 19};
    table_plan   plan = random_settings(80, 0, 4, '{1, 1, 2});
    for (int tile = 0; tile < TILES; tile++)
      foreach (bank_slots[index]) begin
        k = tile * SLOTS + bank_slots[index];
        plan.en[k]        = 1'b1;
        plan.merge[k]     = 0;
        plan.cadence[k]   = 1;
        plan.bank_hint[k] = 5;
      end
    if (!plan.place_fit())
      fail("table builder found no placement");
    check_plan(plan, 1'b1);
    load_plan(plan);
    drive_valid_pct = 70;
    ready_pct       = 60;
    stream_from(FRAME - 2);
    set_enable(1'b1);
    drive_stop_at = FRAME + 3 * FRAME + 330;
    drive_on      = 1'b1;

    // long stall across the first rollover
    wait_model(FRAME - 6 * SAMPLES);
    ready_hold = 1'b1;
    repeat (800)
      @(posedge clk);
    reg_read(ADDR_QUEUE, value);
    $display("QUEUE %0d with vis_ready low, %0d highest", value[7:0], value[23:16]);
    if (value[7:0] == 0 || int'(value[7:0]) > QUEUE_DEPTH || int'(value[23:16]) > QUEUE_DEPTH)
      fail($sformatf("QUEUE reads %h while vis_ready is held low", value));
    ready_hold = 1'b0;

    // several thousand cycles of vis_ready low, until the buffers are full
    // and the input stays stalled
    wait_model(2 * FRAME + 10 * SAMPLES);
    ready_hold = 1'b1;
    repeat (2500)
      @(posedge clk);
    // Each read samples the counter between its request and its
    // acknowledge, which bounds the cycles between the two samples.
    taken       = vectors_taken;
    held        = stalls_high;
    first_start = cycle;
    reg_read(ADDR_INPUT_STALLS, stalls_first);
    first_end   = cycle;
    repeat (3000)
      @(posedge clk);
    last_start  = cycle;
    reg_read(ADDR_INPUT_STALLS, stalls_last);
    last_end    = cycle;
    held        = stalls_high - held;
    stalls      = longint'(stalls_last - stalls_first);
    reg_read(ADDR_QUEUE, value);
    $display("vis_ready low for %0d cycles: %0d vectors taken in the last %0d, INPUT_STALLS up by %0d, QUEUE %0d",
             last_end - first_start + 2500, vectors_taken - taken, last_end - first_start, stalls,
             value[7:0]);
    if (vectors_taken != taken || held != last_end - first_start)
      fail($sformatf("input not stalled: %0d vectors taken, %0d of %0d cycles stalled with vis_ready low",
                     vectors_taken - taken, held, last_end - first_start));
    if (stalls + 4 < last_start - first_end || stalls > last_end - first_start + 4)
      fail($sformatf("INPUT_STALLS up by %0d between samples %0d to %0d cycles apart", stalls,
                     last_start - first_end, last_end - first_start));
    if (value[7:0] == 0 || int'(value[7:0]) > QUEUE_DEPTH)
      fail($sformatf("QUEUE reads %h while the input stalls", value));

    // the stream recovers once vis_ready returns
    if (drive_pos >= drive_stop_at)
      fail("bench: stream ended before vis_ready returned");
    ready_hold = 1'b0;
    taken  = vectors_taken;
    waited = 0;
    while (vectors_taken == taken && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (vectors_taken == taken)
      fail("input still stalled 3000 cycles after vis_ready returned");
    else
      $display("input resumed %0d cycles after vis_ready returned", waited);

    // flush requested while vis_ready holds taken vectors in the input
    repeat (200)
      @(posedge clk);
    ready_hold = 1'b1;
    waited = 0;
    held   = 0;
    while (held < 400 && waited < 8000) begin
      taken = vectors_taken;
      @(posedge clk);
      held = (vectors_taken == taken && in_valid) ? held + 1 : 0;
      waited++;
    end
    if (held < 400)
      fail("input not stalled by a second vis_ready hold");
    set_enable(1'b0);
    start_flush();
    repeat (300)
      @(posedge clk);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS while a flush waits for the held input", 32'h3);
    ready_hold = 1'b0;
    wait_idle("flush with the input held");
    check_input_stalls();
    check_counters();
    check_record_wait();
    check_issue_order();
    finish_run();
  endtask

  // A port queue keeps the order of updates to one bank, so a first update
  // with return that waits for a record slot holds back the next update of
  // its bin. With vis_ready held low, merge-0 pools fill the output queue
  // and then the record buffers, bank 7 first. Every tile has a merge-1 pool
  // in bank 7. Tile 3 sends nothing else there and the other tiles one
  // merge-0 pool each, so the tiles keep sending for some blocks while a
  // first update waits, and the add of the next channel for its bin arrives
  // behind it. The table keeps the bank rule.
  task automatic check_record_wait();
    table_plan   plan = new();
    int          start;
    int          waited;
    int          held;
    int unsigned taken;
    int          k;
    for (int tile = 0; tile < TILES; tile++) begin
      k = tile * SLOTS + 20;
      plan.en[k]        = 1'b1;
      plan.merge[k]     = 1;
      plan.bank_hint[k] = 7;
    end
    for (int tile = 0; tile < TILES - 1; tile++) begin
      k = tile * SLOTS + 4;
      plan.en[k]        = 1'b1;
      plan.bank_hint[k] = 7;
    end
    for (int pool = 0; pool < 14; pool++) begin
      k = (pool % TILES) * SLOTS + 5 + pool / TILES;
      plan.en[k]        = 1'b1;
      plan.bank_hint[k] = pool / 2;
    end
    if (!plan.place())
      fail("table builder found no placement");

    core_reset_pulse(6);
    check_plan(plan, 1'b1);
    load_plan(plan);
    drive_valid_pct = 100;
    ready_hold      = 1'b1;
    start = next_frame_start();
    stream_from(start - 3);
    set_enable(1'b1);
    drive_stop_at = start + 2 * FRAME;
    drive_on      = 1'b1;

    // vis_ready low until the buffers are full and the input stays stalled
    wait_model(FRAME);
    waited = 0;
    held   = 0;
    while (held < 400 && waited < 2 * FRAME) begin
      taken = vectors_taken;
      @(posedge clk);
      held = (vectors_taken == taken && in_valid) ? held + 1 : 0;
      waited++;
    end
    if (held < 400)
      fail("input not stalled with vis_ready low and the record buffers full");
    $display("record buffers full: input stalled at vector %0d, %0d cycles after frame 1", model_n,
             waited);
    ready_hold = 1'b0;
    run_to(drive_stop_at);
  endtask

  // Hold until the input has been stalled for a number of cycles in a row
  task automatic wait_input_stall(input int cycles, input string what, input int limit = 2 * FRAME);
    int          waited;
    int          held;
    int unsigned taken;
    waited = 0;
    held   = 0;
    while (held < cycles && waited < limit) begin
      taken = vectors_taken;
      @(posedge clk);
      held = (vectors_taken == taken && in_valid) ? held + 1 : 0;
      waited++;
    end
    if (held < cycles)
      fail(what);
  endtask

  // A tile sends the updates of one bank in the order of its slots, and the
  // accumulator keeps that order per port and bank, so records made by one
  // tile in one bank leave in the order of its updates. Slots 2 to 9 and 19
  // to 26 of tile t fill bank 4 + t with merge-1 pools, every one of them in
  // the same lanes of both passes, and a first update with return on every
  // even channel. With vis_ready held low and then at half rate, the record
  // buffers stay full, so the tiles hold whole groups of waiting updates for
  // the bank of their previous update.
  task automatic check_issue_order();
    localparam int ROUNDS = 2;
    table_plan   plan       = new();
    table_plan   reset_plan = new();
    int          start;
    int          k;
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot % 17 >= 2 && slot % 17 <= 9) begin
          k = tile * SLOTS + slot;
          plan.en[k]              = 1'b1;
          plan.merge[k]           = 1;
          plan.bank_hint[k]       = 4 + tile;
          reset_plan.en[k]        = 1'b1;
          reset_plan.bank_hint[k] = 2 * tile + slot / 17;
        end
    if (!plan.place() || !reset_plan.place())
      fail("table builder found no placement");

    core_reset_pulse(5);
    check_plan(plan, 1'b1);
    load_plan(plan);
    drive_valid_pct = 100;
    ready_hold      = 1'b1;
    start = next_frame_start();
    stream_from(start - 3);
    set_enable(1'b1);
    drive_stop_at = start + 3 * FRAME;
    drive_on      = 1'b1;

    wait_model(FRAME);
    wait_input_stall(200, "input not stalled with vis_ready low and one bank per tile");
    ready_hold = 1'b0;
    ready_pct  = 50;
    run_to(start + 2 * FRAME);

    // Core resets while the tiles hold waiting updates. Every update of the
    // next table is a first update with return once its first period has
    // passed, so an update left over from before a reset returns a record
    // that the model does not expect. The input offers a vector in one cycle
    // of five for the first blocks after each reset, so that a block that
    // starts before it is complete is read ahead of its last vectors.
    core_reset_pulse(5);
    ready_hold = 1'b0;
    ready_pct  = 100;
    check_plan(reset_plan, 1'b1);
    load_plan(reset_plan);
    for (int round = 0; round <= ROUNDS; round++) begin
      drive_valid_pct = 20;
      start = next_frame_start();
      stream_from(start - 3);
      set_enable(1'b1);
      drive_stop_at = start + 3 * FRAME;
      wait_model(6 * SAMPLES);
      drive_valid_pct = 100;
      if (round == ROUNDS)
        break;
      wait_model(FRAME + round * SAMPLES);
      ready_hold = 1'b1;
      wait_input_stall(200, "input not stalled before the core reset");
      core_reset_pulse(5);
      ready_hold = 1'b0;
      error_expect("ERROR after core reset");
    end
    run_to(start + FRAME + 8 * SAMPLES);
  endtask

  // Forty small pools in bank 0 give forty updates per block there
  task automatic test_bank_conflict();
    logic [31:0] value;
    table_plan   plan = new();
    for (int k = 0; k < BASELINES; k++) begin
      plan.cadence[k] = 1;
      if (k % SLOTS >= 6 && k % SLOTS < 16) begin
        plan.en[k]        = 1'b1;
        plan.merge[k]     = 4;
        plan.bank_hint[k] = 0;
      end else if (plan_rng.below(100) < 50) begin
        plan.en[k]        = 1'b1;
        plan.merge[k]     = 1 + plan_rng.below(3);
        plan.bank_hint[k] = 1 + plan_rng.below(BANKS - 1);
      end
    end
    if (!plan.place())
      fail("table builder found no placement");
    check_plan(plan, 1'b0);
    load_plan(plan);
    drive_valid_pct = 100;
    ready_pct       = 100;
    stream_from(FRAME - 3);
    set_enable(1'b1);
    run_to(FRAME + 2 * FRAME + 330);
    report_rate("bank_conflict_cycles_per_vector", 0, 2, 1'b0);
    set_enable(1'b0);
    reg_read(ADDR_UPDATE_STALLS, value);
    $display("UPDATE_STALLS %0d", value);
    if (value == 0)
      fail("UPDATE_STALLS stays 0 with a table that breaks the bank rule");
    start_flush();
    wait_idle("table that breaks the bank rule");
    check_bank_symmetry();
    check_tile_rotation();
    finish_run();
  endtask

  // Nothing in the bank rule names a bank, so a table whose pools move whole
  // to other banks must give the same input timing and the same
  // UPDATE_STALLS. The pools crowd into four banks, so that updates wait in
  // the tiles and the order in which a tile sends them counts. Between them
  // the three mappings place the four banks in use at each one-bit distance,
  // and leave out each distance once. CADENCE 16 keeps the stream in first
  // periods, which return no record.
  task automatic check_bank_symmetry();
    table_plan   plan = new();
    int          mappings [3][BANKS] = '{'{0, 1, 2, 3, 4, 5, 6, 7},
                                         '{0, 4, 1, 5, 2, 6, 3, 7},
                                         '{0, 2, 4, 6, 1, 3, 5, 7}};
    int          bank;
    int          start;
    logic [31:0] word;
    logic [31:0] stalls [3];
    longint      cycles [3];
    for (int k = 0; k < BASELINES; k++) begin
      plan.en[k]        = 1'b1;
      plan.merge[k]     = 4;
      plan.cadence[k]   = 16;
      plan.bank_hint[k] = plan_rng.below(4);
    end
    if (!plan.place())
      fail("table builder found no placement");

    for (int index = 0; index < 3; index++) begin
      core_reset_pulse(5);
      for (int k = 0; k < BASELINES; k++) begin
        bank = mappings[index][plan.base[k] / BANK_BINS];
        word = plan.word(k);
        word[10:0] = 11'(bank * BANK_BINS + plan.base[k] % BANK_BINS);
        table_write(k / SLOTS, k % SLOTS, word);
      end
      start = next_frame_start();
      stream_from(start - 3);
      set_enable(1'b1);
      run_to(start + FRAME);
      cycles[index] = last_take_cycle - sof_cycles[0];
      set_enable(1'b0);
      wait_idle($sformatf("bank mapping %0d", index));
      reg_read(ADDR_UPDATE_STALLS, stalls[index]);
      $display("bank mapping %0d: frame taken in %0d cycles, UPDATE_STALLS %0d", index,
               cycles[index], stalls[index]);
      if (index > 0 && (cycles[index] != cycles[0] || stalls[index] != stalls[0]))
        fail($sformatf("bank mapping %0d gives %0d cycles and UPDATE_STALLS %0d against %0d and %0d",
                       index, cycles[index], stalls[index], cycles[0], stalls[0]));
    end
  endtask

  // Each tile's pools lie in two banks that no other tile uses, so no bank
  // arbitrates between ports and tile tables rotated by 1 to 3 tiles must
  // give the same input timing and UPDATE_STALLS. In every pass one bank
  // takes the first lanes and the other bank the rest, with a cut of 5 to
  // 12 lanes that differs between the eight passes, so the four tables
  // differ. The longer run fills the port queue, and from the cut on the
  // updates of one bank arrive behind waiting ones of the other. CADENCE 16
  // keeps the stream in first periods.
  task automatic check_tile_rotation();
    table_plan   plan  = new();
    int          lanes = SLOTS / 2;
    int          cuts [2 * TILES];
    int          pick;
    int          swap;
    int          first_bank;
    int          k;
    int          start;
    logic [31:0] word;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    logic [31:0] stalls [TILES];
    longint      cycles [TILES];

    // one cut for each pass of each tile
    for (int index = 0; index < 2 * TILES; index++)
      cuts[index] = 5 + index;
    for (int index = 2 * TILES - 1; index > 0; index--) begin
      pick = plan_rng.below(index + 1);
      swap = cuts[index];
      cuts[index] = cuts[pick];
      cuts[pick] = swap;
    end

    // pools of tile t in banks 2t and 2t + 1
    for (int tile = 0; tile < TILES; tile++)
      for (int pass = 0; pass < 2; pass++) begin
        first_bank = 2 * tile + plan_rng.below(2);
        for (int lane = 0; lane < lanes; lane++) begin
          k = tile * SLOTS + pass * lanes + lane;
          plan.en[k]        = 1'b1;
          plan.merge[k]     = 4;
          plan.cadence[k]   = 16;
          plan.bank_hint[k] = lane < cuts[2 * tile + pass] ? first_bank : first_bank ^ 1;
        end
      end
    if (!plan.place())
      fail("table builder found no placement");

    // rotated tables, 16 blocks each
    for (int turn = 0; turn < TILES; turn++) begin
      core_reset_pulse(5);
      for (int tile = 0; tile < TILES; tile++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          word = plan.word(((tile + TILES - turn) % TILES) * SLOTS + slot);
          if (table_shadow[tile][slot] !== word)
            table_write(tile, slot, word);
        end
      reg_read(ADDR_UPDATE_STALLS, stalls_before);
      start = next_frame_start();
      stream_from(start - 3);
      set_enable(1'b1);
      run_to(start + FRAME / 2);
      cycles[turn] = last_take_cycle - sof_cycles[sof_cycles.size() - 1];
      set_enable(1'b0);
      wait_idle($sformatf("tables rotated by %0d tiles", turn));
      reg_read(ADDR_UPDATE_STALLS, stalls_after);
      stalls[turn] = stalls_after - stalls_before;
      $display("tables rotated by %0d tiles: 16 blocks taken in %0d cycles, UPDATE_STALLS up by %0d",
               turn, cycles[turn], stalls[turn]);
      if (stalls[turn] == 0)
        fail($sformatf("tables rotated by %0d tiles leave UPDATE_STALLS unchanged", turn));
      if (turn > 0 && (cycles[turn] != cycles[0] || stalls[turn] != stalls[0]))
        fail($sformatf("tables rotated by %0d tiles give %0d cycles and UPDATE_STALLS up by %0d against %0d and %0d",
                       turn, cycles[turn], stalls[turn], cycles[0], stalls[0]));
    end
  endtask

  // Three pools straddle two banks: bins 254 to 257, 1020 to 1027 and
  // 1791 to 1792
  task automatic test_flush();
    logic [31:0] value;
    logic [31:0] word;
    int          disabled;
    int          start;
    longint      last_vector;
    int          straddle_base    [3] = '{254, 1020, 1791};
    int          straddle_merge   [3] = '{3, 2, 4};
    int          straddle_cadence [3] = '{1, 2, 3};
    int          k;
    table_plan   plan = random_settings(75, 0, 4, '{1, 2, 3, 4});
    for (int index = 0; index < 3; index++) begin
      k = (index + 1) * SLOTS + 7 + 5 * index;
      plan.en[k]      = 1'b1;
      plan.fixed[k]   = 1'b1;
      plan.base[k]    = straddle_base[index];
      plan.merge[k]   = straddle_merge[index];
      plan.cadence[k] = straddle_cadence[index];
    end
    if (!plan.place_fit())
      fail("table builder found no placement");
    check_plan(plan, 1'b1);
    load_plan(plan);
    drive_valid_pct = 100;
    ready_pct       = 100;

    // first period: channels 0 to 9 and part of channel 10
    stream_from(FRAME - 5);
    set_enable(1'b1);
    run_to(FRAME + 10 * SAMPLES + 7);
    set_enable(1'b0);

    // Three slots leave use with their periods open, so the flush returns
    // none of their bins. The words change only once the taken blocks are
    // done, because an update in flight may use either word.
    wait_idle("stream stopped in the first period");
    disabled = 0;
    for (int index = 0; index < BASELINES && disabled < 3; index++) begin
      k = (97 * index + 11) % BASELINES;
      if (plan.en[k] && !plan.fixed[k]) begin
        word = table_shadow[k / SLOTS][k % SLOTS];
        word[18] = 1'b0;
        table_write(k / SLOTS, k % SLOTS, word);
        disabled++;
      end
    end
    start_flush();
    wait_idle("flush in the first period");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after flush");

    // later period, flushed while vis_ready is low
    ready_pct = 85;
    stream_from(3 * FRAME - 4);
    set_enable(1'b1);
    run_to(3 * FRAME + 3 * FRAME + 10 * SAMPLES + 11);
    set_enable(1'b0);
    ready_hold = 1'b1;
    repeat (400)
      @(posedge clk);
    start_flush();
    reg_read(ADDR_CTRL, value);
    if (value != 32'h2)
      fail($sformatf("CTRL reads %h during a flush held by vis_ready", value));
    reg_write(ADDR_CTRL, 32'h2);
    cfg_error_expected = 1'b1;
    error_expect("flush request during a flush");
    ready_hold = 1'b0;
    wait_idle("flush in a later period");
    clear_errors();
    error_expect("ERROR cleared");

    // flush straight after the last block of a frame
    start = next_frame_start();
    stream_from(start - 4);
    set_enable(1'b1);
    run_to(start + 2 * FRAME);
    last_vector = last_take_cycle;
    set_enable(1'b0);
    start_flush();
    wait_idle("flush after the last block of a frame");
    $display("flush requested %0d cycles after the last vector, last record with FLUSH 0 at %0d cycles",
             flush_request_cycle - last_vector, open_record_cycle - last_vector);
    // Every open period has been reached by the end of a frame, so the flush
    // returns FLUSH 1 only and any later FLUSH 0 record comes from the stream.
    if (open_record_cycle <= flush_request_cycle)
      fail("flush requested after the last block's records, so it met no update in flight");
    finish_run();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    table_plan   plan = random_plan(90, 0, 4, '{1, 1, 2});
    int          start;
    int          tile;
    int          slot;
    int          k;
    logic [31:0] word;
    check_plan(plan, 1'b1);
    load_plan(plan);
    reg_write(ADDR_BASE_FRAMES, 32'h0);
    cfg_error_expected = 1'b1;
    error_expect("BASE_FRAMES of 0");
    drive_valid_pct = 100;
    ready_pct       = 70;
    stream_from(FRAME - 2);
    set_enable(1'b1);
    drive_stop_at = 64 * FRAME;
    drive_on      = 1'b1;

    // reset while records flow and a table read waits
    wait_model(FRAME + 3 * SAMPLES + 10);
    value = '0;
    fork
      reg_read(table_address(2, 17), value);
      begin
        while (!reg_req)
          @(posedge clk);
        @(posedge rclk);
        repeat (4)
          @(posedge clk);
        core_reset_pulse(14);
      end
    join
    if (value !== table_shadow[2][17])
      fail($sformatf("table read across a core reset returns %h, expected %h", value,
                     table_shadow[2][17]));
    if (last_ack_time < core_release_time)
      fail("table read acknowledged before the core reset ended");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after core reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after core reset");
    reg_expect(ADDR_BASE_FRAMES, 32'h1, "BASE_FRAMES after core reset");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after core reset");

    // new stream, discarded up to its frame start
    start = next_frame_start();
    stream_from(start - 3);
    set_enable(1'b1);
    wait_model(FRAME + 500);

    // reset with the register port idle, then an access in its first cycle
    core_reset_pulse(12);
    reg_expect(ADDR_VECTORS, 32'h0, "VECTORS in the first access after core reset");
    reg_expect(ADDR_RECORDS, 32'h0, "RECORDS after core reset");

    // resets across the updates of a block with returns, each followed at
    // once by a table access, and on odd rounds by a table with other slots
    ready_pct = 100;
    for (int round = 0; round < 8; round++) begin
      start = next_frame_start();
      stream_from(start - 3);
      set_enable(1'b1);
      if (round == 7)
        wait_model(FRAME + SAMPLES + 9);
      else
        wait_model(FRAME + SAMPLES);
      repeat (2 + 17 * round)
        @(posedge clk);
      core_reset_pulse(4 + round % 3);
      if (round % 2 == 0) begin
        tile = plan_rng.below(TILES);
        slot = plan_rng.below(SLOTS);
        reg_expect(table_address(tile, slot), table_shadow[tile][slot],
                   "table read in the first access after core reset");
      end else begin
        repeat (6) begin
          k = plan_rng.below(BASELINES);
          if (plan.en[k]) begin
            word = table_shadow[k / SLOTS][k % SLOTS];
            word[18] = !word[18];
            table_write(k / SLOTS, k % SLOTS, word);
          end
        end
        for (int index = 0; index < 3; index++) begin
          k = plan_rng.below(BASELINES);
          reg_expect(table_address(k / SLOTS, k % SLOTS), table_shadow[k / SLOTS][k % SLOTS],
                     "table word after core reset");
        end
      end
      error_expect("ERROR after core reset");
    end

    // one more stream, reset in its first block
    start = next_frame_start();
    stream_from(start - 3);
    set_enable(1'b1);
    wait_model(SAMPLES - 7);
    core_reset_pulse(5);
    table_write(0, 40, 32'h0004_0000 | 32'd77);
    reg_expect(table_address(0, 40), 32'h0004_0000 | 32'd77,
               "table write in the first access after core reset");
    start = next_frame_start();
    stream_from(start - 3);
    set_enable(1'b1);
    run_to(start + FRAME + 10 * SAMPLES);
    finish_run();
  endtask

  task automatic test_port_reset();
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    bit          done;
    table_plan   plan = random_plan(90, 0, 4, '{1, 2});
    check_plan(plan, 1'b1);
    load_plan(plan);
    old_word = 32'h0004_0123;
    new_word = 32'h0006_4567 & 32'h0007_F7FF;
    table_write(1, 40, old_word);
    drive_valid_pct = 90;
    ready_pct       = 70;
    stream_from(FRAME - 2);
    set_enable(1'b1);
    drive_stop_at = FRAME + 3 * FRAME + 330;
    drive_on      = 1'b1;

    // reset in the middle of a table write
    wait_model(700);
    taken_in_port_reset = 0;
    fork
      reg_access(1'b1, table_address(1, 40), new_word, value, done);
      begin
        repeat (2)
          @(posedge rclk);
        port_reset_pulse(12);
      end
    join
    if (done)
      $display("table write completed before the register-port reset");
    value = '0;
    reg_read(table_address(1, 40), value);
    if (value !== old_word && value !== new_word)
      fail($sformatf("table word after an abandoned write reads %h", value));
    table_write(1, 40, new_word);
    reg_expect(table_address(1, 40), new_word, "table word written again");
    if (taken_in_port_reset == 0)
      fail("no vector taken during the register-port reset");

    // reset with the port idle, then an access in its first cycle
    wait_model(FRAME + 900);
    port_reset_pulse(10);
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first access after register-port reset");
    reg_read(ADDR_VECTORS, value);
    if (value > vectors_taken || value == 0)
      fail($sformatf("VECTORS reads %0d with %0d taken", value, vectors_taken));
    $display("%0d vectors taken during register-port resets", taken_in_port_reset);

    run_to(drive_stop_at);
    finish_run();
  endtask

  // Slots 34 to 63 are sampled to keep the run short
  function automatic bit table_slot_checked(int slot);
    return slot < SLOTS || slot == 34 || slot == 35 || slot == 40 || slot == 47 || slot == 48
           || slot == 55 || slot == 62 || slot == 63;
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] word;
    logic [31:0] kept;
    int unsigned taken_first;
    table_plan   plan;
    logic [11:0] unlisted [$] = '{12'h00A, 12'h00F, 12'h0AB, 12'h0FF, 12'h200, 12'h3C5, 12'h800, 12'hFFF};

    // reset values
    reg_expect(ADDR_CTRL,          32'h0, "CTRL reset");
    reg_expect(ADDR_STATUS,        32'h1, "STATUS reset");
    reg_expect(ADDR_ERROR,         32'h0, "ERROR reset");
    reg_expect(ADDR_BASE_FRAMES,   32'h1, "BASE_FRAMES reset");
    reg_expect(ADDR_VECTORS,       32'h0, "VECTORS reset");
    reg_expect(ADDR_RECORDS,       32'h0, "RECORDS reset");
    reg_expect(ADDR_INPUT_STALLS,  32'h0, "INPUT_STALLS reset");
    reg_expect(ADDR_UPDATE_STALLS, 32'h0, "UPDATE_STALLS reset");
    reg_expect(ADDR_QUEUE,         32'h0, "QUEUE reset");
    foreach (unlisted[index])
      reg_expect(unlisted[index], 32'h0, "unlisted address");

    // writes that do nothing
    foreach (unlisted[index]) begin
      reg_write(unlisted[index], 32'hFFFF_FFFF);
      reg_expect(unlisted[index], 32'h0, "unlisted address after write");
    end
    error_expect("writes to unlisted addresses");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after write");
    for (logic [11:0] addr = ADDR_VECTORS; addr <= ADDR_QUEUE; addr++) begin
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, 32'h0, "counter after write");
    end
    reg_write(ADDR_ERROR, 32'h3);

    // BASE_FRAMES
    reg_write(ADDR_BASE_FRAMES, 32'd7);
    reg_expect(ADDR_BASE_FRAMES, 32'd7, "BASE_FRAMES");
    reg_write(ADDR_BASE_FRAMES, 32'd256);
    reg_expect(ADDR_BASE_FRAMES, 32'd256, "BASE_FRAMES");
    refused_write(ADDR_BASE_FRAMES, 32'd257, 32'd256, "BASE_FRAMES of 257");
    refused_write(ADDR_BASE_FRAMES, 32'd511, 32'd256, "BASE_FRAMES of 511");
    reg_write(ADDR_BASE_FRAMES, 32'd0);
    cfg_error_expected = 1'b1;
    error_expect("BASE_FRAMES of 0");
    reg_expect(ADDR_BASE_FRAMES, 32'd256, "BASE_FRAMES kept");

    // W1C
    reg_write(ADDR_ERROR, 32'h0);
    error_expect("ERROR after writing 0");
    reg_write(ADDR_ERROR, 32'h1);
    error_expect("ERROR after clearing SOF_ERR alone");
    reg_write(ADDR_ERROR, 32'h2);
    cfg_error_expected = 1'b0;
    error_expect("ERROR after clearing CFG_ERR");
    reg_write(ADDR_BASE_FRAMES, 32'd1);
    reg_expect(ADDR_BASE_FRAMES, 32'd1, "BASE_FRAMES");

    // all four tables, with a few of the slots that have no effect
    plan = random_plan(60, 0, 4, '{1, 2});
    check_plan(plan, 1'b1);
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++) begin
        if (!table_slot_checked(slot))
          continue;
        if (slot < SLOTS) begin
          word = plan.word(tile * SLOTS + slot);
        end else begin
          word = '0;
          word[13:11] = 3'(plan_rng.below(5));
          word[10:0]  = 11'(plan_rng.below(BINS - (CHANNELS >> word[13:11]) + 1));
          word[17:14] = 4'(plan_rng.below(16));
          word[18]    = plan_rng.below(2) == 1;
        end
        table_write(tile, slot, word);
      end
    error_expect("table writes");
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        if (table_slot_checked(slot))
          reg_expect(table_address(tile, slot), table_shadow[tile][slot],
                     $sformatf("table %0d slot %0d", tile, slot));

    // table words that are refused
    kept = table_shadow[3][5];
    refused_write(table_address(3, 5), 32'h0000_2800 | 32'd3,   kept, "MERGE of 5");
    refused_write(table_address(3, 5), 32'h0000_3800,           kept, "MERGE of 7");
    refused_write(table_address(3, 5), 32'h0004_0000 | 32'd2041, kept, "pool past bin 2047");
    refused_write(table_address(3, 5), 32'h0004_2000 | 32'd2047, kept, "merged pool past bin 2047");
    refused_write(table_address(3, 5), 32'h0008_0000,           kept, "bit 19 set");
    refused_write(table_address(3, 5), 32'h0800_0010,           kept, "bit 27 set");
    refused_write(table_address(3, 5), 32'h8004_0000,           kept, "bit 31 set");

    // words at the edge of the pool, in slots without effect
    table_write(0, 50, 32'h0000_0000 | 32'd2016);
    table_write(0, 51, 32'h0004_2000 | 32'd2046);
    table_write(0, 52, 32'h0007_9800 | 32'd2040);
    error_expect("pools ending at bin 2047");
    for (int slot = 50; slot <= 52; slot++)
      reg_expect(table_address(0, slot), table_shadow[0][slot], "pool ending at bin 2047");

    // CTRL
    set_enable(1'b1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL.ENABLE");
    refused_write(ADDR_CTRL, 32'h3, 32'h1, "flush with ENABLE set");
    set_enable(1'b0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL cleared");

    // counters with traffic
    drive_valid_pct = 80;
    ready_pct       = 75;
    stream_from(FRAME - 3);
    set_enable(1'b1);
    drive_stop_at = 64 * FRAME;
    drive_on      = 1'b1;
    wait_model(700);
    taken_first = vectors_taken;
    reg_read(ADDR_VECTORS, value);
    if (value + 8 < taken_first || value > vectors_taken)
      fail($sformatf("VECTORS reads %0d while %0d to %0d were taken", value, taken_first, vectors_taken));
    reg_expect(ADDR_STATUS, 32'h4, "STATUS.ALIGNED", 32'h4);
    reg_read(ADDR_QUEUE, value);
    if (int'(value[7:0]) > QUEUE_DEPTH || int'(value[23:16]) > QUEUE_DEPTH)
      fail($sformatf("QUEUE reads %h", value));

    // table accesses back to back at the rated input, while the tiles read
    // their own tables
    drive_valid_pct = 100;
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = tile; slot < TABLE_WORDS; slot += 5) begin
        if (slot < SLOTS) begin
          word = table_shadow[tile][slot];
        end else begin
          word = '0;
          word[13:11] = 3'(plan_rng.below(5));
          word[10:0]  = 11'(plan_rng.below(BINS - (CHANNELS >> word[13:11]) + 1));
          word[17:14] = 4'(plan_rng.below(16));
          word[18]    = plan_rng.below(2) == 1;
        end
        // Slots never written hold whatever the SRAM powered up with
        if (table_slot_checked(slot))
          reg_expect(table_address(tile, slot), table_shadow[tile][slot],
                     $sformatf("table %0d slot %0d read while streaming", tile, slot));
        table_write(tile, slot, word);
        reg_expect(table_address(tile, slot), word,
                   $sformatf("table %0d slot %0d written while streaming", tile, slot));
      end
    error_expect("table accesses while streaming");
    run_to(drive_pos + 9 * SAMPLES + 5);
    finish_run();
  endtask

  // Every merge with every cadence, for base periods of one and two frames
  task automatic test_cadence();
    table_plan plan = new();
    int        used = 0;
    int        start;
    for (int k = 0; k < BASELINES; k++) begin
      plan.en[k] = plan_rng.below(100) < 88;
      if (plan.en[k]) begin
        plan.merge[k]   = used % 5;
        plan.cadence[k] = 1 + (used / 5) % 4;
        used++;
      end
    end
    if (!plan.place_fit())
      fail("table builder found no placement");
    check_plan(plan, 1'b1);
    load_plan(plan);
    drive_valid_pct = 100;
    ready_pct       = 90;

    stream_from(FRAME - 2);
    set_enable(1'b1);
    run_to(FRAME + 5 * FRAME + 10 * SAMPLES + 3);
    set_enable(1'b0);
    start_flush();
    wait_idle("base period of one frame");

    reg_write(ADDR_BASE_FRAMES, 32'd2);
    model_base_frames = 2;
    reg_expect(ADDR_BASE_FRAMES, 32'd2, "BASE_FRAMES");
    start = next_frame_start();
    stream_from(start - 3);
    set_enable(1'b1);
    run_to(start + 4 * FRAME + 10 * SAMPLES + 4);
    finish_run();
  endtask

  task automatic test_pause();
    int unsigned count;
    table_plan   plan = random_plan(90, 0, 4, '{1, 1, 2});
    check_plan(plan, 1'b1);
    load_plan(plan);
    drive_valid_pct = 85;
    ready_pct       = 80;
    stream_from(FRAME - 2);
    set_enable(1'b1);
    drive_stop_at = FRAME + 3 * FRAME + 330;
    drive_on      = 1'b1;

    // pause inside a block
    wait_model(FRAME + 12 * SAMPLES + 13);
    set_enable(1'b0);
    count = vectors_taken;
    repeat (300)
      @(posedge clk);
    reg_expect(ADDR_VECTORS, count, "VECTORS while disabled");
    reg_expect(ADDR_STATUS, 32'h4, "STATUS.ALIGNED while disabled", 32'h4);
    set_enable(1'b1);

    // pause near a block boundary
    wait_model(2 * FRAME + 20 * SAMPLES);
    set_enable(1'b0);
    count = vectors_taken;
    repeat (150)
      @(posedge clk);
    reg_expect(ADDR_VECTORS, count, "VECTORS while disabled");
    set_enable(1'b1);

    // input held just before the last vector of a block
    run_to(FRAME + 3 * FRAME + 2 * SAMPLES + SAMPLES - 1);
    repeat (300)
      @(posedge clk);
    drive_stop_at = FRAME + 3 * FRAME + 330;

    run_to(drive_stop_at);
    set_enable(1'b0);
    check_input_stalls();
    finish_run();
  endtask

  task automatic test_sof_error();
    table_plan plan = random_plan(85, 0, 4, '{1, 2});
    check_plan(plan, 1'b1);
    load_plan(plan);
    drive_valid_pct = 100;
    ready_pct       = 90;
    sof_flip[FRAME + FRAME + 5 * SAMPLES + 3] = 1'b1;
    sof_flip[FRAME + 2 * FRAME]               = 1'b1;
    stream_from(FRAME - 6);
    set_enable(1'b1);
    drive_stop_at = FRAME + 3 * FRAME + 330;
    drive_on      = 1'b1;

    wait_model(600);
    error_expect("no SOF_ERR before a misplaced in_sof");
    reg_expect(ADDR_STATUS, 32'h4, "STATUS.ALIGNED", 32'h4);

    // in_sof high in mid-frame
    wait_model(FRAME + 5 * SAMPLES + 3 + 40);
    if (!model_sof_error)
      fail("bench: misplaced in_sof not sent");
    error_expect("SOF_ERR from in_sof in mid-frame");
    reg_write(ADDR_ERROR, 32'h2);
    error_expect("SOF_ERR kept by a write of CFG_ERR");
    reg_write(ADDR_ERROR, 32'h1);
    model_sof_error = 1'b0;
    error_expect("SOF_ERR cleared");

    // in_sof low on a frame start
    wait_model(2 * FRAME + 40);
    if (!model_sof_error)
      fail("bench: missing in_sof not sent");
    error_expect("SOF_ERR from a missing in_sof");
    reg_write(ADDR_ERROR, 32'h1);
    model_sof_error = 1'b0;

    run_to(drive_stop_at);
    finish_run();
  endtask

  // A table that keeps the bank rule runs at the rated input whatever ran
  // before it. One block from eight pools, one in each bank, and a flush come
  // first. The table then runs twice, once after the flush and once after a
  // core reset. Frames 1 to 3 must take at most the rate of record each
  // time, and no more after the flush than after the reset.
  task automatic test_rate_history();
    logic [31:0] words [TILES][TABLE_WORDS];
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    longint      cycles [2] = '{0, 0};
    string       names  [2] = '{"rate_after_flush", "rate_after_reset"};
    int          start;
    int          last;

    // one pool per bank, one block, flush
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        words[tile][slot] = '0;
    for (int bank = 0; bank < BANKS; bank++)
      words[TILES - 1 - bank % TILES][bank] = table_word(bank * BANK_BINS + 200, 4, 1, 1'b1);
    write_tables(words);
    drive_valid_pct = 100;
    ready_pct       = 100;
    start = next_frame_start();
    stream_from(start);
    set_enable(1'b1);
    run_to(start + SAMPLES);
    set_enable(1'b0);
    start_flush();
    wait_idle("one block from a pool in every bank");

    // 20 pools in each of banks 0 to 5 and 16 in bank 6
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        words[tile][slot] = slot < SLOTS
          ? table_word(BANK_BINS * (slot / 5) + 2 * (4 * (slot % 5) + tile), 4, 1, 1'b1) : '0;
    write_tables(words);

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        core_reset_pulse(5);
      reg_read(ADDR_UPDATE_STALLS, stalls_before);
      start = next_frame_start();
      stream_from(start);
      set_enable(1'b1);
      run_to(start + 4 * FRAME + 320);
      set_enable(1'b0);
      reg_read(ADDR_UPDATE_STALLS, stalls_after);
      last = sof_cycles.size() - 1;
      if (last < 4 || sof_vectors[last] - sof_vectors[last - 3] != 3 * FRAME) begin
        fail($sformatf("%s: frame starts 1 to 4 not seen", names[pass]));
        continue;
      end
      cycles[pass] = sof_cycles[last] - sof_cycles[last - 3];
      $display("%s: frames 1 to 3 take %0d, %0d and %0d cycles, UPDATE_STALLS up by %0d",
               names[pass], sof_cycles[last - 2] - sof_cycles[last - 3],
               sof_cycles[last - 1] - sof_cycles[last - 2], sof_cycles[last] - sof_cycles[last - 1],
               stalls_after - stalls_before);
      $display("%s %0.3f", names[pass], real'(cycles[pass]) / real'(3 * FRAME));
      if (cycles[pass] * 1000 > longint'(RATE_OF_RECORD) * 3 * FRAME)
        fail($sformatf("%s of %0.3f cycles per vector is above %0.3f for a table that keeps the bank rule",
                       names[pass], real'(cycles[pass]) / real'(3 * FRAME), RATE_OF_RECORD / 1000.0));
    end
    if (cycles[1] > 0 && cycles[0] > cycles[1])
      fail($sformatf("frames 1 to 3 take %0d cycles after another table and a flush, %0d after a core reset",
                     cycles[0], cycles[1]));
  endtask

  // First frame start at or after a cycle, or the count of frame starts
  function automatic int frame_from(longint at);
    for (int index = 0; index < sof_cycles.size(); index++)
      if (sof_cycles[index] >= at)
        return index;
    return sof_cycles.size();
  endfunction

  // Last frame start at or before a cycle, or -1
  function automatic int frame_to(longint at);
    int found = -1;
    for (int index = 0; index < sof_cycles.size(); index++)
      if (sof_cycles[index] <= at)
        found = index;
    return found;
  endfunction

  // The rated input returns once vis_ready is high again. The table of the
  // rate_history part runs from a core reset with in_valid held high, and
  // vis_ready drops for a fixed number of cycles once a given number of
  // vectors have been taken from the frame start. After the second stretch
  // in_valid also drops for 84 cycles. Frame 0 begins at the first frame
  // start after vis_ready and in_valid are high again; whole frames from
  // frame 1 until the next stretch, and frames 1 to 3 after the last
  // stretch, must take at most the rate of record. +stall_seed=N replaces the five fixed
  // stretches by twelve random ones, each followed by a random gap.
  task automatic test_rate_stalls();
    int           fixed_after  [5] = '{3072, 7777, 12417, 17505, 22145};
    int           fixed_cycles [5] = '{5756, 1298, 2173, 5847, 4990};
    int           fixed_wait   [5] = '{0, 243, 0, 0, 0};
    int           fixed_gap    [5] = '{0, 84, 0, 0, 0};
    random_source gap_rng;
    logic [31:0]  words [TILES][TABLE_WORDS];
    logic [31:0]  value;
    logic [31:0]  stalls_begin  [$];
    logic [31:0]  stalls_return [$];
    logic [31:0]  stalls_end;
    int unsigned  stall_seed;
    random_source stretch_rng;
    int           position;
    int           count;
    int           start;
    int           first;
    int           last;
    longint       cycles;
    longint       vectors;
    string        frames;

    // schedule
    stretch_after.delete();
    stretch_cycles.delete();
    gap_wait.delete();
    gap_cycles.delete();
    if ($value$plusargs("stall_seed=%d", stall_seed)) begin
      stretch_rng = new(stall_seed, 6);
      gap_rng     = new(stall_seed, 7);
      position = FRAME + stretch_rng.below(3 * FRAME);
      repeat (12) begin
        stretch_after.push_back(position);
        stretch_cycles.push_back(200 + stretch_rng.below(5801));
        gap_wait.push_back(gap_rng.below(400));
        gap_cycles.push_back(1 + gap_rng.below(120));
        position += FRAME + stretch_rng.below(4 * FRAME);
      end
      $display("stall seed %0d: twelve random stretches", stall_seed);
    end else begin
      for (int index = 0; index < 5; index++) begin
        stretch_after.push_back(fixed_after[index]);
        stretch_cycles.push_back(fixed_cycles[index]);
        gap_wait.push_back(fixed_wait[index]);
        gap_cycles.push_back(fixed_gap[index]);
      end
    end
    count = stretch_after.size();

    // table of the rate_history part
    core_reset_pulse(5);
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        words[tile][slot] = slot < SLOTS
          ? table_word(BANK_BINS * (slot / 5) + 2 * (4 * (slot % 5) + tile), 4, 1, 1'b1) : '0;
    write_tables(words);
    reg_write(ADDR_BASE_FRAMES, 32'd1);
    model_base_frames = 1;

    // input held high from a frame start
    drive_valid_pct = 100;
    ready_pct       = 100;
    ready_hold      = 1'b0;
    stretch_begin.delete();
    stretch_return.delete();
    gap_end.delete();
    stretch_counting = 1'b0;
    stretch_vectors  = 0;
    stretch_armed    = 1'b1;
    start = next_frame_start();
    stream_from(start);
    set_enable(1'b1);
    drive_stop_at = start + 1000 * FRAME;
    drive_on      = 1'b1;

    // UPDATE_STALLS at each edge of a stretch
    for (int index = 0; index < count; index++) begin
      while (stretch_begin.size() <= index)
        @(posedge clk);
      reg_read(ADDR_UPDATE_STALLS, value);
      stalls_begin.push_back(value);
      while (stretch_return.size() <= index)
        @(posedge clk);
      reg_read(ADDR_UPDATE_STALLS, value);
      stalls_return.push_back(value);
    end

    // frames 1 to 3 after the last stretch and its gap
    while (gap_end.size() < count)
      @(posedge clk);
    do
      @(posedge clk);
    while (sof_cycles.size() < frame_from(gap_end[count - 1]) + 5);
    reg_read(ADDR_UPDATE_STALLS, stalls_end);
    run_to(drive_pos + 64);
    set_enable(1'b0);
    stretch_armed = 1'b0;

    // judge the frames after each stretch
    for (int index = 0; index < count; index++) begin
      first = frame_from(gap_end[index]) + 1;
      if (index < count - 1) begin
        last = frame_to(stretch_begin[index + 1]);
        value = stalls_begin[index + 1] - stalls_return[index];
      end else begin
        last  = first + 3;
        value = stalls_end - stalls_return[index];
      end
      $display("stretch %0d: vis_ready low for %0d cycles after vector %0d, high again at cycle %0d, in_valid gap of %0d cycles ends at cycle %0d",
               index + 1, stretch_cycles[index], stretch_after[index], stretch_return[index],
               gap_cycles[index], gap_end[index]);
      if (last <= first) begin
        $display("stretch %0d: no whole frame before the next stretch", index + 1);
        continue;
      end
      cycles  = sof_cycles[last] - sof_cycles[first];
      vectors = sof_vectors[last] - sof_vectors[first];
      frames  = "";
      for (int frame = first; frame < last; frame++)
        frames = {frames, $sformatf(" %0d", sof_cycles[frame + 1] - sof_cycles[frame])};
      $display("stretch %0d: frames %0d to %0d take%s cycles, UPDATE_STALLS up by %0d",
               index + 1, first, last - 1, frames, value);
      $display("rate_after_stretch_%0d %0.3f", index + 1, real'(cycles) / real'(vectors));
      if (vectors != longint'(FRAME) * (last - first))
        fail($sformatf("stretch %0d: %0d vectors between frame starts %0d and %0d", index + 1,
                       vectors, first, last));
      else if (cycles * 1000 > longint'(RATE_OF_RECORD) * vectors)
        fail($sformatf("rate after stretch %0d of %0.3f cycles per vector is above %0.3f for a table that keeps the bank rule",
                       index + 1, real'(cycles) / real'(vectors), RATE_OF_RECORD / 1000.0));
    end
    stretch_after.delete();
    stretch_cycles.delete();
    gap_wait.delete();
    gap_cycles.delete();
  endtask

  // A slot that takes another pool starts afresh. Its first period under
  // the new word returns nothing, and the period left in its old bins is
  // lost. Slot A is tile 0 slot 6 at bin 100 and slot B tile 1 slot 10 at
  // bin 300, both merge 0 with D of 1. After three frames case 0 moves B to
  // bins never written, case 1 takes A out of use and moves B onto its bins,
  // and case 2 gives B MERGE 2 in its own bins. +case=N runs case N alone.
  task automatic test_pool_change();
    logic [31:0] words [TILES][TABLE_WORDS];
    logic [31:0] word_a = table_word(100, 0, 1, 1'b1);
    logic [31:0] word_b = table_word(300, 0, 1, 1'b1);
    int          only = -1;
    bit          reset_first = 0;
    int          start;
    void'($value$plusargs("case=%d", only));
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        words[tile][slot] = '0;
    words[0][6]  = word_a;
    words[1][10] = word_b;
    write_tables(words);
    drive_valid_pct = 100;
    ready_pct       = 100;

    for (int index = 0; index < 3; index++) begin
      if (only >= 0 && index != only)
        continue;
      if (reset_first) begin
        core_reset_pulse(5);
        if (table_shadow[0][6] !== word_a)
          table_write(0, 6, word_a);
        if (table_shadow[1][10] !== word_b)
          table_write(1, 10, word_b);
      end
      reset_first = 1'b1;

      start = next_frame_start();
      stream_from(start);
      set_enable(1'b1);
      run_to(start + 3 * FRAME);
      set_enable(1'b0);
      wait_idle($sformatf("case %0d: three frames", index));

      case (index)
        0: table_write(1, 10, table_word(1500, 0, 1, 1'b1));
        1: begin
          table_write(0, 6, table_word(100, 0, 1, 1'b0));
          table_write(1, 10, table_word(100, 0, 1, 1'b1));
        end
        default: table_write(1, 10, table_word(300, 2, 1, 1'b1));
      endcase
      set_enable(1'b1);
      run_to(start + 6 * FRAME);
      set_enable(1'b0);
      start_flush();
      wait_idle($sformatf("case %0d: three frames under the new word", index));
    end
  endtask

  // A change of CADENCE alone keeps the period under way, which then ends at
  // the first base period that begins once it has lasted the new D. Tile 0
  // slot 12 runs with D of 3 at BASE_FRAMES 2, so after 10 frames the period
  // under way began at base period 3, and D becomes 1 after frame 9 or 10.
  // Cases 2 and 3 flush half a frame after the change. In frame 10 the bins
  // not yet reached return that period with FLUSH 0, and in frame 11 all
  // bins return it with FLUSH 1. +case=N runs case N alone.
  task automatic test_cadence_change();
    int          change_after [4] = '{10, 11, 10, 11};
    int          run_on       [4] = '{6 * FRAME, 6 * FRAME, FRAME / 2, FRAME / 2};
    logic [31:0] word_slow = table_word(1280, 0, 3, 1'b1);
    logic [31:0] word_fast = table_word(1280, 0, 1, 1'b1);
    logic [31:0] words [TILES][TABLE_WORDS];
    int          only = -1;
    bit          reset_first = 0;
    int          start;
    void'($value$plusargs("case=%d", only));
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        words[tile][slot] = '0;
    words[0][12] = word_slow;
    write_tables(words);
    drive_valid_pct = 100;
    ready_pct       = 100;

    for (int index = 0; index < 4; index++) begin
      if (only >= 0 && index != only)
        continue;
      if (reset_first) begin
        core_reset_pulse(5);
        table_write(0, 12, word_slow);
      end
      reset_first = 1'b1;
      reg_write(ADDR_BASE_FRAMES, 32'd2);
      model_base_frames = 2;

      start = next_frame_start();
      stream_from(start);
      set_enable(1'b1);
      run_to(start + change_after[index] * FRAME);
      set_enable(1'b0);
      wait_idle($sformatf("case %0d: %0d frames with D of 3", index, change_after[index]));

      table_write(0, 12, word_fast);
      set_enable(1'b1);
      run_to(start + change_after[index] * FRAME + run_on[index]);
      set_enable(1'b0);
      start_flush();
      wait_idle($sformatf("case %0d: D of 1", index));
    end
  endtask

  // With vis_ready low, one merge-0 pool with D of 1 makes one record a
  // block from frame 1 on, so the output queue fills one record at a time.
  // It must hold 128 records by the time the input stalls.
  task automatic test_queue_full();
    logic [31:0] words [TILES][TABLE_WORDS];
    logic [31:0] value;
    int          start;
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        words[tile][slot] = '0;
    words[0][4] = table_word(512, 0, 1, 1'b1);
    write_tables(words);
    drive_valid_pct = 100;
    ready_hold      = 1'b1;
    start = next_frame_start();
    stream_from(start);
    set_enable(1'b1);
    drive_stop_at = start + 12 * FRAME;
    drive_on      = 1'b1;

    wait_model(FRAME);
    wait_input_stall(400, "input not stalled with vis_ready low", 20 * FRAME);
    reg_read(ADDR_QUEUE, value);
    $display("input stalled at vector %0d with %0d records held, QUEUE %h", model_n, expected_count,
             value);
    if (value !== {8'b0, 8'(QUEUE_DEPTH), 8'b0, 8'(QUEUE_DEPTH)})
      fail($sformatf("QUEUE reads %h with the input stalled and %0d records held, expected %h",
                     value, expected_count, {8'b0, 8'(QUEUE_DEPTH), 8'b0, 8'(QUEUE_DEPTH)}));
    ready_hold = 1'b0;
    run_to(drive_pos + 2 * SAMPLES);
  endtask

  // A table write that moves a slot while a flush is busy must give the walk
  // the old word or the new one, so the slot returns its old period or
  // nothing, and never bins of its new pool. Tile 0 slots 4 to 9 hold back
  // the walk. One of slots 10 to 33 takes two blocks into its pool at bin
  // 512 and moves to bin 1536 a fixed number of rclk cycles after
  // CTRL.FLUSH. A slot out of use takes one cycle of the walk, so the next
  // slot is checked one cycle later against the same restart, and a sweep
  // over the slots crosses the cycle in which the two meet. The delay is
  // searched first, so that the sweep crosses near slot 17. The restart can
  // move by up to two cycles between trials, so the slots around the
  // crossing are tried four more times.
  localparam int RESTART_FIRST  = 10;
  localparam int RESTART_SEARCH = 17;
  localparam int RESTART_OLD    = 512;
  localparam int RESTART_NEW    = 1536;
  localparam int RESTART_DELAYS = 64;

  // Outcome 1 for the old period returned, 0 for nothing, -1 for a fault
  task automatic restart_trial(input int target, input int delay, output int outcome);
    logic [31:0] words [TILES][TABLE_WORDS];
    int          start;
    int          expected_old;
    int          seen_old;
    int          seen_new;
    int          left;
    string       what;
    what = $sformatf("slot %0d moved %0d rclk cycles after CTRL.FLUSH", target, delay);

    // hold-back pools and the target slot
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        words[tile][slot] = '0;
    for (int slot = 4; slot < RESTART_FIRST; slot++)
      words[0][slot] = table_word(32 * (slot - 4), 0, 1, 1'b1);
    for (int slot = RESTART_FIRST; slot < SLOTS; slot++)
      words[0][slot] = table_word(RESTART_OLD, 0, 1, slot == target);
    change_tables(words);

    // two blocks from a frame start
    start = next_frame_start();
    stream_from(start);
    set_enable(1'b1);
    run_to(start + 2 * SAMPLES);
    set_enable(1'b0);

    // flush, then move the target slot
    start_flush();
    expected_old = 0;
    for (int bin = RESTART_OLD; bin < RESTART_OLD + CHANNELS; bin++)
      expected_old += expected[bin].size();
    repeat (delay)
      @(posedge rclk);
    table_write(0, target, table_word(RESTART_NEW, 0, 1, 1'b1));
    wait_status_idle(what);

    // old period or nothing
    seen_old = 0;
    seen_new = 0;
    left     = 0;
    for (int offset = 0; offset < CHANNELS; offset++) begin
      seen_old += bin_records[RESTART_OLD + offset];
      seen_new += bin_records[RESTART_NEW + offset];
      left     += expected[RESTART_OLD + offset].size();
    end
    outcome = -1;
    if (expected_old == 0)
      fail($sformatf("%s: bench: no record of the old period expected", what));
    else if (seen_new != 0)
      fail($sformatf("%s: %0d records from bins of the new pool", what, seen_new));
    else if (seen_old == expected_old && left == 0)
      outcome = 1;
    else if (seen_old == 0)
      outcome = 0;
    else
      fail($sformatf("%s: %0d of the %0d records of the old period", what, seen_old, expected_old));
    $display("%s: %s", what,
             outcome == 1 ? $sformatf("old period returned, %0d records", seen_old)
                          : outcome == 0 ? "nothing returned" : "fault");

    // records of the old period not returned
    for (int bin = RESTART_OLD; bin < RESTART_OLD + CHANNELS; bin++) begin
      expected_count -= expected[bin].size();
      expected[bin].delete();
      expected_tile[bin].delete();
      expected_issue[bin].delete();
    end
    check_expected(what);
    core_reset_pulse(5);
  endtask

  task automatic test_walk_restart();
    int outcome;
    int outcomes [SLOTS];
    int low;
    int high;
    int delay;
    int crossing;
    int old_trials;
    int none_trials;
    drive_valid_pct = 100;
    ready_pct       = 100;
    ready_hold      = 1'b0;

    // first delay at which slot 17 is checked before the restart
    low  = 0;
    high = RESTART_DELAYS;
    while (low < high) begin
      delay = (low + high) / 2;
      restart_trial(RESTART_SEARCH, delay, outcome);
      if (outcome != 0)
        high = delay;
      else
        low = delay + 1;
    end
    delay = low < RESTART_DELAYS ? low : RESTART_DELAYS - 1;

    // sweep over the slots
    old_trials  = 0;
    none_trials = 0;
    crossing    = -1;
    for (int target = RESTART_FIRST; target < SLOTS; target++) begin
      restart_trial(target, delay, outcomes[target]);
      old_trials  += int'(outcomes[target] == 1);
      none_trials += int'(outcomes[target] == 0);
      if (crossing < 0 && outcomes[target] != 1 && old_trials > 0)
        crossing = target;
    end

    // slots around the crossing again
    if (crossing >= 0)
      repeat (4)
        for (int target = crossing - 1; target <= crossing + 1 && target < SLOTS; target++) begin
          restart_trial(target, delay, outcome);
          old_trials  += int'(outcome == 1);
          none_trials += int'(outcome == 0);
        end

    $display("walk restart at %0d rclk cycles: %0d trials returned the old period and %0d nothing, crossing at slot %0d",
             delay, old_trials, none_trials, crossing);
    if (crossing < 0 || old_trials == 0 || none_trials == 0)
      fail($sformatf("walk restart: the sweep at %0d rclk cycles did not cross from the old period to nothing",
                     delay));
    error_expect("ERROR after walk restarts");
  endtask

  // The six runs above in one, each after a flush and a core reset, so
  // that the bench keeps to its number of runs
  task automatic test_changes();
    test_rate_history();
    end_part("rate after another table");
    test_pool_change();
    end_part("pools changed");
    test_cadence_change();
    end_part("CADENCE changed");
    test_walk_restart();
    end_part("walk restarts");
    test_queue_full();
    end_part("output queue filled");
    test_rate_stalls();
    finish_run();
  endtask

  task automatic end_part(input string label);
    if (!enable_off)
      set_enable(1'b0);
    ready_hold = 1'b0;
    start_flush();
    wait_idle(label);
    core_reset_pulse(5);
  endtask

  // Rate on a full table that keeps the bank rule, filled slot-major from
  // an offset into bank 0. Not a sign-off run: at offset 16 the RTL misses
  // the rated input, a miss listed in the specification.
  task automatic test_rate_probe();
    int        limit = 20;
    int        merge = 4;
    int        frames = 4;
    int        offset = 0;
    int        index;
    int        k;
    logic [31:0] value;
    table_plan plan = new();
    void'($value$plusargs("probe_limit=%d", limit));
    void'($value$plusargs("probe_merge=%d", merge));
    void'($value$plusargs("probe_frames=%d", frames));
    void'($value$plusargs("probe_offset=%d", offset));
    index = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      for (int tile = 0; tile < TILES; tile++) begin
        k = tile * SLOTS + slot;
        plan.en[k] = 1'b1;
        plan.merge[k] = merge;
        plan.cadence[k] = 1;
        plan.bank_hint[k] = (index + offset) / limit;
        index++;
      end
    if (!plan.place())
      fail("table builder found no placement");
    check_plan(plan, 1'b1);
    load_plan(plan);
    drive_valid_pct = 100;
    ready_pct       = 100;
    stream_from(FRAME - 3);
    set_enable(1'b1);
    run_to(FRAME + frames * FRAME + 320);
    report_rate("probe_cycles_per_vector", 1, frames, 1'b0);
    set_enable(1'b0);
    reg_read(ADDR_UPDATE_STALLS, value);
    $display("probe UPDATE_STALLS %0d", value);
    check_rate("probe_cycles_per_vector");
    finish_run();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    realtime limit_ns;

    rst_n     = 1'b0;
    rrst_n    = 1'b0;
    in_valid  = 1'b0;
    in_sof    = 1'b0;
    in_data   = '0;
    vis_ready = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    data_rng  = new(seed, 1);
    valid_rng = new(seed, 2);
    ready_rng = new(seed, 3);
    host_rng  = new(seed, 4);
    plan_rng  = new(seed, 5);
    for (int k = 0; k < BASELINES; k++) begin
      pair_i[k] = antenna_i(k);
      pair_j[k] = antenna_j(k);
    end
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < TABLE_WORDS; slot++)
        table_shadow[tile][slot] = '0;
    model_reset();

    case (test_name)
      "workload":       limit_ns = 100000;
      "rollover":       limit_ns = 100000;
      "backpressure":   limit_ns = 150000;
      "bank_conflict":  limit_ns = 250000;
      "flush":          limit_ns = 100000;
      "core_reset":     limit_ns = 150000;
      "port_reset":     limit_ns = 100000;
      "registers":      limit_ns = 200000;
      "cadence":        limit_ns = 150000;
      "pause":          limit_ns = 100000;
      "sof_error":      limit_ns = 100000;
      "rate_history":   limit_ns = 150000;
      "pool_change":    limit_ns = 150000;
      "cadence_change": limit_ns = 250000;
      "queue_full":     limit_ns = 100000;
      "walk_restart":   limit_ns = 150000;
      "rate_stalls":    limit_ns = 250000;
      "changes":        limit_ns = 900000;
      "rate_probe":     limit_ns = 400000;
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    // twelve random stretches of vis_ready low take up to three times longer
    if ($test$plusargs("stall_seed="))
      limit_ns += 400000;
    $display("run %s, seed %0d, clk %0.3f ns, rclk %0.3f ns", test_name, seed, period_ns,
             RCLK_PERIOD_NS);

    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog at %0.0f ns", limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // both resets, then an access in the first cycle after the core reset
    repeat (12)
      @(posedge rclk);
    #1.1;
    rrst_n = 1'b1;
    repeat (16)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    core_release_time = $realtime;
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first access after reset");

    case (test_name)
      "workload":       test_workload();
      "rollover":       test_rollover();
      "backpressure":   test_backpressure();
      "bank_conflict":  test_bank_conflict();
      "flush":          test_flush();
      "core_reset":     test_core_reset();
      "port_reset":     test_port_reset();
      "registers":      test_registers();
      "cadence":        test_cadence();
      "pause":          test_pause();
      "sof_error":      test_sof_error();
      "rate_history":   begin test_rate_history(); finish_run(); end
      "pool_change":    begin test_pool_change(); finish_run(); end
      "cadence_change": begin test_cadence_change(); finish_run(); end
      "queue_full":     begin test_queue_full(); finish_run(); end
      "walk_restart":   begin test_walk_restart(); finish_run(); end
      "rate_stalls":    begin test_rate_stalls(); finish_run(); end
      "changes":        test_changes();
      "rate_probe":     test_rate_probe();
      default:          ;
    endcase
  end

endmodule
