// ============================================================================
// xtile_results.sv : result buffer, update issue and update port
// ============================================================================

module xtile_results
  import xeng_pkg::*;
#(
  localparam int PASS_BITS  = (PASSES > 1) ? $clog2(PASSES) : 1,
  localparam int GROUPS     = (PASSES > 2) ? PASSES : 2,
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int LANE_BITS  = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       pass_close,
  input  logic [PASS_BITS-1:0]       close_pass,
  input  logic [4:0]                 close_channel,
  input  logic                       close_sop,
  output logic                       group_free,
  output logic                       groups_busy,

  input  logic signed [SUM_BITS-1:0] lane_re [LANES],
  input  logic signed [SUM_BITS-1:0] lane_im [LANES],

  output logic                       prepare_valid,
  output logic [5:0]                 prepare_slot,
  output logic [4:0]                 prepare_channel,
  output logic                       prepare_sop,
  output logic                       prepare_block_first,

  input  logic                       entry_enable,
  input  logic [10:0]                entry_bin,
  input  logic                       entry_first,
  input  logic                       entry_ret,
  input  logic [3:0]                 entry_last_phase,
  input  logic [PERIOD_BITS-1:0]     entry_count,

  input  logic                       walk_valid,
  input  update_t                    walk_word,
  output logic                       walk_taken,

  input  logic                       up_ready,
  output logic                       up_valid,
  output update_t                    up_data
);

  // The last sample of a pass reaches the accumulators 4 cycles after the
  // pass closes, and the group loads one cycle later.
  localparam int LOAD_DELAY = 5;
  localparam int ENTRIES    = GROUPS * LANES;
  localparam int FIELD_BITS = UPDATE_BITS - PERIOD_BITS;

  typedef struct packed {
    logic [3:0]  last_phase;
    logic        ret;
    logic        first;
    logic [10:0] bin;
  } prepared_t;

  // Last lane in use in each pass
  logic [LANE_BITS-1:0] last_lane [PASSES];

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_last_lane
    localparam int IN_USE = (SLOTS - pass * LANES < LANES) ? SLOTS - pass * LANES : LANES;

    assign last_lane[pass] = LANE_BITS'(IN_USE - 1);
  end

  // --------------------------------------------------------------------------
  // Group reservation and load
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0]    group_busy;
  logic [GROUPS-1:0]    group_loaded;
  logic [GROUPS-1:0]    group_started;
  logic [GROUPS-1:0]    group_prepared;
  logic [GROUPS-1:0]    group_older [GROUPS];
  logic [PASS_BITS-1:0] group_pass [GROUPS];
  logic [4:0]           group_channel [GROUPS];
  logic [GROUPS-1:0]    group_sop;
  logic [GROUPS-1:0]    free_choice;
  logic [GROUPS-1:0]    reserve;
  logic [GROUPS-1:0]    close_pipe [LOAD_DELAY];
  logic [GROUPS-1:0]    load;
  logic [GROUPS-1:0]    release_group;
  logic [LANES-1:0]     entry_valid [GROUPS];

  xtile_oldest #(
    .WIDTH (GROUPS)
  ) u_free (
    .request (~group_busy),
    .grant   (free_choice),
    .any     (group_free)
  );

  assign reserve     = pass_close ? free_choice : '0;
  assign load        = close_pipe[LOAD_DELAY-1];
  assign groups_busy = |group_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LOAD_DELAY; stage++) begin
        close_pipe[stage] <= '0;
      end
    end else begin
      close_pipe[0] <= reserve;
      for (int stage = 1; stage < LOAD_DELAY; stage++) begin
        close_pipe[stage] <= close_pipe[stage-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prepare sequencer
  // --------------------------------------------------------------------------

  logic                  prepare_active;
  logic [GROUP_BITS-1:0] prepare_group;
  logic [LANE_BITS-1:0]  prepare_lane;
  logic                  prepare_last;
  logic [GROUPS-1:0]     prepare_request;
  logic [GROUPS-1:0]     prepare_pick;
  logic [GROUP_BITS-1:0] pick_index;
  logic                  prepare_next;

  assign prepare_request = group_loaded & ~group_started;

  for (genvar group = 0; group < GROUPS; group++) begin : g_prepare_pick
    assign prepare_pick[group] = prepare_request[group] &&
                                 !(|(prepare_request & group_older[group]));
  end

  always_comb begin
    pick_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      pick_index = pick_index | (prepare_pick[group] ? GROUP_BITS'(group) : '0);
    end
  end

  assign prepare_last = (prepare_lane == last_lane[group_pass[prepare_group]]);
  assign prepare_next = (|prepare_request) && (!prepare_active || prepare_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_active <= 1'b0;
    end else if (prepare_next) begin
      prepare_active <= 1'b1;
    end else if (prepare_last) begin
      prepare_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_next) begin
      prepare_group <= pick_index;
      prepare_lane  <= '0;
    end else if (prepare_active) begin
      prepare_lane <= prepare_lane + 1'b1;
    end
  end

  assign prepare_valid       = prepare_active;
  assign prepare_slot        = 6'(group_pass[prepare_group]) * 6'(LANES) + 6'(prepare_lane);
  assign prepare_channel     = group_channel[prepare_group];
  assign prepare_sop         = group_sop[prepare_group];
  assign prepare_block_first = (group_pass[prepare_group] == '0) && (prepare_lane == '0);

  // The table read and the slot update take two cycles.
  logic                  stage1_valid;
  logic [GROUP_BITS-1:0] stage1_group;
  logic [LANE_BITS-1:0]  stage1_lane;
  logic                  stage1_last;
  logic                  stage2_valid;
  logic [GROUP_BITS-1:0] stage2_group;
  logic [LANE_BITS-1:0]  stage2_lane;
  logic                  stage2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= prepare_active;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_group <= prepare_group;
    stage1_lane  <= prepare_lane;
    stage1_last  <= prepare_last;
    stage2_group <= stage1_group;
    stage2_lane  <= stage1_lane;
    stage2_last  <= stage1_last;
  end

  // --------------------------------------------------------------------------
  // Group state
  // --------------------------------------------------------------------------

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_state
    logic finish;

    assign finish               = stage2_valid && stage2_last && (stage2_group == GROUP_BITS'(group));
    assign release_group[group] = group_busy[group] && group_prepared[group] && !(|entry_valid[group]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_busy[group]     <= 1'b0;
        group_loaded[group]   <= 1'b0;
        group_started[group]  <= 1'b0;
        group_prepared[group] <= 1'b0;
      end else if (release_group[group]) begin
        group_busy[group]     <= 1'b0;
        group_loaded[group]   <= 1'b0;
        group_started[group]  <= 1'b0;
        group_prepared[group] <= 1'b0;
      end else begin
        if (reserve[group]) begin
          group_busy[group] <= 1'b1;
        end
        if (load[group]) begin
          group_loaded[group] <= 1'b1;
        end
        if (prepare_next && prepare_pick[group]) begin
          group_started[group] <= 1'b1;
        end
        if (finish) begin
          group_prepared[group] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reserve[group]) begin
        group_pass[group]    <= close_pass;
        group_channel[group] <= close_channel;
        group_sop[group]     <= close_sop;
      end
    end

    // Every busy group is older than the one reserved now.
    for (genvar other = 0; other < GROUPS; other++) begin : g_age
      always_ff @(posedge clk) begin
        if (reserve[group]) begin
          group_older[group][other] <= group_busy[other];
        end else if (reserve[other]) begin
          group_older[group][other] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result entries
  // --------------------------------------------------------------------------

  prepared_t                  entry_fields;
  logic [LANES-1:0]           select [GROUPS];
  logic                       select_valid;
  logic [2:0]                 select_bank;
  logic [2:0]                 last_bank;
  logic                       up_ready_reg;
  logic                       send;
  logic                       walk_send;
  logic [GROUPS-1:0]          select_group;
  logic [ENTRIES-1:0]         word_column [FIELD_BITS];
  logic [ENTRIES-1:0]         phase_column [4];
  logic [PERIOD_BITS-1:0]     group_count [GROUPS];
  logic [LANES-1:0][2:0]      entry_bank [GROUPS];
  logic [LANES-1:0]           remaining [GROUPS];
  logic [LANES-1:0]           other_bank [GROUPS];
  logic [LANES-1:0]           oldest_other [GROUPS];
  logic [LANES-1:0]           oldest_any [GROUPS];
  logic [GROUPS-1:0]          has_other;
  logic [GROUPS-1:0]          has_any;
  logic [2:0]                 bank_other [GROUPS];
  logic [2:0]                 bank_any [GROUPS];
  logic [GROUPS-1:0]          pick_other;
  logic [GROUPS-1:0]          pick_any;
  logic                       any_other;
  logic [LANES-1:0]           choice [GROUPS];
  logic [2:0]                 choice_bank;

  assign entry_fields.last_phase = entry_last_phase;
  assign entry_fields.ret        = entry_ret;
  assign entry_fields.first      = entry_first;
  assign entry_fields.bin        = entry_bin;

  assign send      = select_valid && up_ready_reg;
  assign walk_send = walk_valid && up_ready_reg;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                   sum_clk;
    logic                   count_clk;
    logic                   write_count;
    logic [PERIOD_BITS-1:0] count;

    xeng_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (load[group]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    // Base period count of the block, taken with the first entry
    assign write_count = stage2_valid && (stage2_group == GROUP_BITS'(group)) &&
                         (stage2_lane == '0);

    xeng_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (write_count),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= entry_count;
    end

    assign group_count[group] = count;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
      localparam int ENTRY = group * LANES + lane;

      logic                       write_entry;
      logic                       entry_clk;
      prepared_t                  fields;
      logic signed [SUM_BITS-1:0] sum_re;
      logic signed [SUM_BITS-1:0] sum_im;
      logic                       same_select;
      logic                       same_last;
      logic [3:0]                 pair_p [PASSES];
      logic [3:0]                 pair_q [PASSES];
      logic [FIELD_BITS-1:0]      word;

      always_ff @(posedge sum_clk) begin
        sum_re <= lane_re[lane];
        sum_im <= lane_im[lane];
      end

      assign write_entry = stage2_valid && (stage2_group == GROUP_BITS'(group)) &&
                           (stage2_lane == LANE_BITS'(lane));

      xeng_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_entry),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        fields <= entry_fields;
      end

      // Waiting flag
      assign remaining[group][lane] = entry_valid[group][lane] && !(send && select[group][lane]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[group][lane] <= 1'b0;
        end else begin
          entry_valid[group][lane] <= remaining[group][lane] || (write_entry && entry_enable);
        end
      end

      // Bank of the previous update, taking a send in this cycle into account
      assign entry_bank[group][lane] = fields.bin[10:8];
      assign same_select = (fields.bin[10:8] == select_bank);
      assign same_last   = (fields.bin[10:8] == last_bank);

      assign other_bank[group][lane] = remaining[group][lane] && !(send ? same_select : same_last);

      // Update word
      for (genvar pass = 0; pass < PASSES; pass++) begin : g_pair
        localparam int SLOT = (pass * LANES + lane < SLOTS) ? pass * LANES + lane : lane;

        assign pair_p[pass] = slot_ant_p(SLOT);
        assign pair_q[pass] = slot_ant_q(SLOT);
      end

      // Fields below PERIOD, in update word order
      assign word = {pair_p[group_pass[group]][3], pair_p[group_pass[group]][0],
                     pair_q[group_pass[group]], 1'b0,
                     fields.ret, fields.first, fields.bin, sum_re, sum_im};

      // PERIOD is formed after the entry is chosen.
      for (genvar bit_index = 0; bit_index < FIELD_BITS; bit_index++) begin : g_word_bit
        assign word_column[bit_index][ENTRY] = select[group][lane] && word[bit_index];
      end

      for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_phase_bit
        assign phase_column[bit_index][ENTRY] = select[group][lane] && fields.last_phase[bit_index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue selection
  // --------------------------------------------------------------------------

  // Each cycle picks the oldest waiting entry for a bank other than that of
  // the previous update, or else the oldest waiting entry. Entries of a group
  // age by lane, and groups by reservation.
  for (genvar group = 0; group < GROUPS; group++) begin : g_issue
    xtile_pick #(
      .WIDTH (LANES)
    ) u_other (
      .request    (other_bank[group]),
      .bank       (entry_bank[group]),
      .grant      (oldest_other[group]),
      .any        (has_other[group]),
      .grant_bank (bank_other[group])
    );

    xtile_pick #(
      .WIDTH (LANES)
    ) u_any (
      .request    (remaining[group]),
      .bank       (entry_bank[group]),
      .grant      (oldest_any[group]),
      .any        (has_any[group]),
      .grant_bank (bank_any[group])
    );

    assign pick_other[group] = has_other[group] && !(|(has_other & group_older[group]));
    assign pick_any[group]   = has_any[group] && !(|(has_any & group_older[group]));

    assign choice[group] = any_other ? (pick_other[group] ? oldest_other[group] : '0)
                                     : (pick_any[group] ? oldest_any[group] : '0);
  end

  assign any_other = |has_other;

  always_comb begin
    choice_bank = '0;
    for (int group = 0; group < GROUPS; group++) begin
      choice_bank = choice_bank | (any_other ? (pick_other[group] ? bank_other[group] : '0)
                                             : (pick_any[group] ? bank_any[group] : '0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= |has_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      select[group] <= choice[group];
    end
    select_group <= any_other ? pick_other : pick_any;
    select_bank  <= choice_bank;
  end

  // --------------------------------------------------------------------------
  // Update port
  // --------------------------------------------------------------------------

  update_t                issue_word;
  logic [FIELD_BITS-1:0]  fields_word;
  logic [3:0]             issue_last_phase;
  logic [PERIOD_BITS-1:0] issue_count;
  logic                   up_clk;

  for (genvar bit_index = 0; bit_index < FIELD_BITS; bit_index++) begin : g_issue_bit
    assign fields_word[bit_index] = |word_column[bit_index];
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_phase_bit
    assign issue_last_phase[bit_index] = |phase_column[bit_index];
  end

  always_comb begin
    issue_count = '0;
    for (int group = 0; group < GROUPS; group++) begin
      issue_count = issue_count | (select_group[group] ? group_count[group] : '0);
    end
  end

  // PERIOD is the start of the period that a first update closes, which
  // ended at its last phase in the base period before this one.
  assign issue_word = {issue_count - PERIOD_BITS'(issue_last_phase) - 1'b1, fields_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_ready_reg <= 1'b0;
      up_valid     <= 1'b0;
      last_bank    <= '0;
    end else begin
      up_ready_reg <= up_ready;
      up_valid     <= send || walk_send;
      if (walk_send) begin
        last_bank <= walk_word.bin[10:8];
      end else if (send) begin
        last_bank <= select_bank;
      end
    end
  end

  xeng_clock_gate u_up_gate (
    .clk         (clk),
    .enable      (send || walk_send),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  always_ff @(posedge up_clk) begin
    up_data <= walk_valid ? walk_word : issue_word;
  end

  assign walk_taken = walk_send;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  for (genvar group = 0; group < GROUPS; group++) begin : g_check
    load_reserved: assert property (@(posedge clk) disable iff (!rst_n)
      !(load[group] && (!group_busy[group] || group_loaded[group])));

    write_waiting: assert property (@(posedge clk) disable iff (!rst_n)
      !(stage2_valid && (stage2_group == GROUP_BITS'(group)) && !group_loaded[group]));
  end

  walk_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(walk_valid && (select_valid || groups_busy)));

endmodule
