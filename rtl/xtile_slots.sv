// ============================================================================
// xtile_slots.sv : slot periods, update fields and flush walk
// ============================================================================

module xtile_slots
  import xeng_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   cfg_flush,
  input  logic                   drained,
  output logic                   flush_discard,
  output logic                   flushing,

  input  logic                   prepare_valid,
  input  logic [5:0]             prepare_slot,
  input  logic [4:0]             prepare_channel,
  input  logic                   prepare_sop,
  input  logic                   prepare_block_first,
  input  logic [10:0]            table_base,
  input  logic [2:0]             table_merge,
  input  logic [3:0]             table_cadence,
  input  logic                   table_enable,
  input  logic                   restart,
  input  logic [5:0]             restart_slot,

  output logic                   entry_enable,
  output logic [10:0]            entry_bin,
  output logic                   entry_first,
  output logic                   entry_ret,
  output logic [3:0]             entry_last_phase,
  output logic [PERIOD_BITS-1:0] entry_count,

  output logic                   walk_read,
  output logic [5:0]             walk_slot,
  output logic                   walk_valid,
  output update_t                walk_word,
  input  logic                   walk_taken
);

  // In PERIOD_OPENED the phase is 0, and the phase field holds the last
  // phase of the period just closed, for the PERIOD of its first updates.
  typedef enum logic [1:0] {
    PERIOD_NONE,
    PERIOD_FIRST,
    PERIOD_LATER,
    PERIOD_OPENED
  } period_state_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_DRAIN,
    WALK_SLOT,
    WALK_READ,
    WALK_LOAD,
    WALK_BINS
  } walk_state_t;

  logic [3:0]             slot_phase [SLOTS];
  period_state_t          slot_state [SLOTS];
  logic [PERIOD_BITS-1:0] base_count;
  logic                   counting;
  logic [4:0]             last_channel;
  logic                   current_sop;
  walk_state_t            walk_state;
  logic                   walk_end;

  // --------------------------------------------------------------------------
  // Update pipeline
  // --------------------------------------------------------------------------

  logic          stage1_valid;
  logic [5:0]    stage1_slot;
  logic [4:0]    stage1_channel;
  logic          stage1_sop;
  logic          stage1_block_first;
  logic          stage2_valid;
  logic [5:0]    stage2_slot;
  logic [4:0]    stage2_channel;
  logic          stage2_sop;
  logic [3:0]    stage2_phase;
  period_state_t stage2_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= prepare_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot        <= prepare_slot;
    stage1_channel     <= prepare_channel;
    stage1_sop         <= prepare_sop;
    stage1_block_first <= prepare_block_first;
    stage2_slot        <= stage1_slot;
    stage2_channel     <= stage1_channel;
    stage2_sop         <= stage1_sop;
    stage2_phase       <= slot_phase[stage1_slot];
    stage2_state       <= slot_state[stage1_slot];
  end

  // Base period count, moved on by the first update of each frame so that
  // every update of the frame sees the new value
  always_ff @(posedge clk) begin
    if (!rst_n || walk_end) begin
      base_count   <= '0;
      counting     <= 1'b0;
      last_channel <= '0;
      current_sop  <= 1'b0;
    end else if (stage1_valid && stage1_block_first) begin
      if (stage1_channel == 5'd0) begin
        counting <= 1'b1;
        if (counting && stage1_sop) begin
          base_count <= base_count + 1'b1;
        end
      end
      last_channel <= stage1_channel;
      current_sop  <= stage1_sop;
    end
  end

  // Phase and period state
  logic          advance;
  logic          opened;
  logic [3:0]    phase;
  logic [3:0]    next_phase;
  period_state_t next_state;
  logic [4:0]    merge_mask;

  assign advance = (stage2_channel == 5'd0) && stage2_sop;
  assign opened  = (stage2_state == PERIOD_OPENED);
  assign phase   = opened ? 4'd0 : stage2_phase;

  always_comb begin
    next_phase = stage2_phase;
    next_state = stage2_state;
    if (!table_enable) begin
      next_phase = '0;
      next_state = PERIOD_NONE;
    end else if (advance) begin
      if (stage2_state == PERIOD_NONE) begin
        next_phase = '0;
        next_state = PERIOD_FIRST;
      end else if (phase >= table_cadence) begin
        next_phase = phase;
        next_state = PERIOD_OPENED;
      end else begin
        next_phase = phase + 4'd1;
        next_state = period_state_t'((stage2_state == PERIOD_FIRST) ? PERIOD_FIRST : PERIOD_LATER);
      end
    end
  end

  // Fields of the update
  assign merge_mask = ~(5'h1f << table_merge);

  assign entry_enable     = table_enable;
  assign entry_bin        = table_base + 11'(stage2_channel >> table_merge);
  assign entry_first      = stage2_sop && ((next_phase == 4'd0) || (next_state == PERIOD_OPENED)) &&
                            ((stage2_channel & merge_mask) == 5'd0);
  assign entry_ret        = entry_first && (next_state == PERIOD_OPENED);
  assign entry_last_phase = next_phase;
  assign entry_count      = base_count;

  // A restart comes after any update in flight that read the old word.
  always_ff @(posedge clk) begin
    if (!rst_n || walk_end) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_phase[slot] <= '0;
        slot_state[slot] <= PERIOD_NONE;
      end
    end else begin
      if (stage2_valid) begin
        slot_phase[stage2_slot] <= next_phase;
        slot_state[stage2_slot] <= next_state;
      end
      if (restart && (restart_slot < 6'(SLOTS))) begin
        slot_phase[restart_slot] <= '0;
        slot_state[restart_slot] <= PERIOD_NONE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flush walk
  // --------------------------------------------------------------------------

  logic                   flush_reg;
  logic                   slot_open;
  logic                   bins_done;
  logic                   load_walk;
  logic                   walk_clk;
  logic [4:0]             bin_offset;
  logic [4:0]             first_channel;
  logic                   unreached;
  logic                   walk_send;
  logic [3:0]             walk_phase;
  period_state_t          walk_period_state;
  logic [PERIOD_BITS-1:0] period_reached;
  logic [PERIOD_BITS-1:0] period_previous;
  logic                   walk_opened;
  logic                   may_be_unreached;
  logic                   has_previous;
  logic [3:0]             walk_ant_p;
  logic [3:0]             walk_ant_q;
  logic [3:0]             pair_p [SLOTS];
  logic [3:0]             pair_q [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pair
    assign pair_p[slot] = slot_ant_p(slot);
    assign pair_q[slot] = slot_ant_q(slot);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_reg <= 1'b0;
    end else begin
      flush_reg <= cfg_flush;
    end
  end

  assign flush_discard = flush_reg;
  assign flushing      = flush_reg || (walk_state != WALK_IDLE);

  assign slot_open = (walk_slot < 6'(SLOTS)) && (slot_state[walk_slot] != PERIOD_NONE);
  assign walk_read = (walk_state == WALK_SLOT) && slot_open;
  assign walk_end  = (walk_state == WALK_SLOT) && (walk_slot == 6'(SLOTS));
  assign bins_done = (bin_offset == (5'd31 >> table_merge));

  // A bin that the current period has not reached still holds the previous
  // period, and returns nothing if there is none.
  assign first_channel = bin_offset << table_merge;
  assign unreached     = may_be_unreached && (first_channel > last_channel);
  assign walk_send     = !unreached || has_previous;
  assign walk_valid    = (walk_state == WALK_BINS) && walk_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_slot  <= '0;
      bin_offset <= '0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (flush_reg) begin
            walk_state <= WALK_DRAIN;
          end
        end
        WALK_DRAIN: begin
          if (drained) begin
            walk_state <= WALK_SLOT;
            walk_slot  <= '0;
          end
        end
        WALK_SLOT: begin
          if (walk_end) begin
            walk_state <= WALK_IDLE;
          end else if (slot_open) begin
            walk_state <= WALK_READ;
          end else begin
            walk_slot <= walk_slot + 6'd1;
          end
        end
        WALK_READ: begin
          walk_state <= WALK_LOAD;
        end
        // A table write can restart the slot in the cycle of its check. The
        // period state taken after it is then none, and the word read is
        // already the new one, so the slot is skipped.
        WALK_LOAD: begin
          bin_offset <= '0;
          if (table_enable && (walk_period_state != PERIOD_NONE)) begin
            walk_state <= WALK_BINS;
          end else begin
            walk_state <= WALK_SLOT;
            walk_slot  <= walk_slot + 6'd1;
          end
        end
        WALK_BINS: begin
          if (!walk_send || walk_taken) begin
            if (bins_done) begin
              walk_state <= WALK_SLOT;
              walk_slot  <= walk_slot + 6'd1;
            end else begin
              bin_offset <= bin_offset + 5'd1;
            end
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_state == WALK_READ) begin
      walk_phase        <= slot_phase[walk_slot];
      walk_period_state <= slot_state[walk_slot];
    end
  end

  // Slot constants of the walk
  assign load_walk = (walk_state == WALK_LOAD);

  xeng_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (load_walk),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  // Only a slot at phase 0 can have unreached bins, and it has a previous
  // period only when opened, with the last phase of that period held.
  assign walk_opened = (walk_period_state == PERIOD_OPENED);

  always_ff @(posedge walk_clk) begin
    period_reached   <= base_count - (walk_opened ? '0 : PERIOD_BITS'(walk_phase));
    period_previous  <= base_count - PERIOD_BITS'(walk_phase) - 1'b1;
    may_be_unreached <= (walk_opened || (walk_phase == 4'd0)) && current_sop && (last_channel != 5'd31);
    has_previous     <= walk_opened;
    walk_ant_p       <= pair_p[walk_slot];
    walk_ant_q       <= pair_q[walk_slot];
  end

  assign walk_word.period = unreached ? period_previous : period_reached;
  assign walk_word.ant_i_code = {walk_ant_p[3], walk_ant_p[0]};
  assign walk_word.ant_j  = walk_ant_q;
  assign walk_word.flush  = !unreached;
  assign walk_word.ret    = 1'b1;
  assign walk_word.first  = 1'b1;
  assign walk_word.bin    = table_base + 11'(bin_offset);
  assign walk_word.re     = '0;
  assign walk_word.im     = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  flush_once: assert property (@(posedge clk) disable iff (!rst_n)
    !(flush_reg && (walk_state != WALK_IDLE)));

  update_during_walk: assert property (@(posedge clk) disable iff (!rst_n)
    !(prepare_valid && (walk_state >= WALK_SLOT)));

endmodule
