// ============================================================================
// xeng_tb_pkg.sv : testbench constants, random source and table builder
// ============================================================================

`timescale 1ns/1ps

package xeng_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int TILES      = 4;
  localparam int SLOTS      = 34;
  localparam int TABLE_WORDS = 64;
  localparam int BASELINES  = TILES * SLOTS;
  localparam int ANTENNAS   = 16;
  localparam int BINS       = 2048;
  localparam int BANKS      = 8;
  localparam int BANK_BINS  = 256;
  localparam int BANK_LIMIT = 20;
  localparam int CHANNELS   = 32;
  localparam int SAMPLES    = 32;
  localparam int FRAME      = CHANNELS * SAMPLES;
  localparam int QUEUE_DEPTH = 128;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h001;
  localparam logic [11:0] ADDR_STATUS        = 12'h002;
  localparam logic [11:0] ADDR_ERROR         = 12'h003;
  localparam logic [11:0] ADDR_BASE_FRAMES   = 12'h004;
  localparam logic [11:0] ADDR_VECTORS       = 12'h005;
  localparam logic [11:0] ADDR_RECORDS       = 12'h006;
  localparam logic [11:0] ADDR_INPUT_STALLS  = 12'h007;
  localparam logic [11:0] ADDR_UPDATE_STALLS = 12'h008;
  localparam logic [11:0] ADDR_QUEUE         = 12'h009;
  localparam logic [11:0] ADDR_TABLE         = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h58454E31;

  localparam int STATUS_IDLE       = 0;
  localparam int STATUS_FLUSH_BUSY = 1;

  function automatic logic [11:0] table_address(int tile, int slot);
    return ADDR_TABLE | 12'(tile << 6) | 12'(slot);
  endfunction

  // CADENCE holds D - 1
  function automatic logic [31:0] table_word(int base, int merge, int periods, bit en);
    logic [31:0] value;
    value        = '0;
    value[10:0]  = 11'(base);
    value[13:11] = 3'(merge);
    value[17:14] = 4'(periods - 1);
    value[18]    = en;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Slot pairs and array antennas
  // --------------------------------------------------------------------------
  function automatic void slot_pair(input int slot, output int p, output int q);
    int distance;
    int row;
    if (slot < 4) begin
      p = (slot % 2) + 8 * (slot / 2);
      q = p;
    end else if (slot < 6) begin
      p = slot - 4;
      q = p + 8;
    end else begin
      distance = (slot - 6) / 4 + 1;
      row = (slot - 6) % 4;
      case (row)
        0:       begin p = 0; q = distance;            end
        1:       begin p = 8; q = (8 + distance) % 16; end
        2:       begin p = 1; q = 1 + distance;        end
        default: begin p = 9; q = (9 + distance) % 16; end
      endcase
    end
  endfunction

  function automatic int antenna_i(int baseline);
    int p;
    int q;
    slot_pair(baseline % SLOTS, p, q);
    return (p + 2 * (baseline / SLOTS)) % ANTENNAS;
  endfunction

  function automatic int antenna_j(int baseline);
    int p;
    int q;
    slot_pair(baseline % SLOTS, p, q);
    return (q + 2 * (baseline / SLOTS)) % ANTENNAS;
  endfunction

  // --------------------------------------------------------------------------
  // Record format
  // --------------------------------------------------------------------------
  function automatic logic [127:0] make_record(int re, int im, int bin, int ant_i, int ant_j,
                                               bit flush, int period);
    logic [127:0] record;
    record          = '0;
    record[31:0]    = im;
    record[63:32]   = re;
    record[74:64]   = 11'(bin);
    record[78:75]   = 4'(ant_j);
    record[82:79]   = 4'(ant_i);
    record[83]      = flush;
    record[99:84]   = 16'(period);
    return record;
  endfunction

  function automatic string describe(logic [127:0] record);
    return $sformatf("bin %0d i %0d j %0d period %0d flush %0d re %0d im %0d upper %h",
                     record[74:64], record[82:79], record[78:75], record[99:84], record[83],
                     $signed(record[63:32]), $signed(record[31:0]), record[127:100]);
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  // Own xorshift generator, so that stimulus does not move when a simulator
  // reseeds $urandom.
  class random_source;
    logic [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = {seed ^ 32'h9E3779B9, stream ^ 32'h7F4A7C15};
      if (state == 0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function logic [127:0] vector();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Table builder
  // --------------------------------------------------------------------------
  // Baselines are indexed tile * SLOTS + slot. A free pool never crosses a
  // bank, so it sends exactly one update per block to its own bank.
  class table_plan;
    bit en        [BASELINES];
    int merge     [BASELINES];
    int cadence   [BASELINES];
    int bank_hint [BASELINES];
    bit fixed     [BASELINES];
    int base      [BASELINES];

    function new();
      for (int k = 0; k < BASELINES; k++) begin
        en[k]        = 0;
        merge[k]     = 0;
        cadence[k]   = 1;
        bank_hint[k] = -1;
        fixed[k]     = 0;
        base[k]      = 0;
      end
    endfunction

    function int pool_size(int k);
      return CHANNELS >> merge[k];
    endfunction

    function int in_use();
      int count = 0;
      for (int k = 0; k < BASELINES; k++)
        count += int'(en[k]);
      return count;
    endfunction

    function int total_bins();
      int count = 0;
      for (int k = 0; k < BASELINES; k++)
        if (en[k])
          count += pool_size(k);
      return count;
    endfunction

    // A fixed pool keeps its base and gives up the rest of its first bank
    // above it, and the start of the next bank when it straddles the two.
    // Hinted pools ignore the per-bank slot limit, which is how a table that
    // breaks the bank rule is made on purpose. The other pools go largest
    // first to the bank with the most free bins per free slot, so that the
    // small pools at the end still find a slot.
    function bit place();
      int low   [BANKS];
      int high  [BANKS];
      int slots [BANKS];
      int first;
      int last;
      int bank;
      for (int b = 0; b < BANKS; b++) begin
        low[b]   = 0;
        high[b]  = BANK_BINS;
        slots[b] = 0;
      end

      // fixed pools
      for (int k = 0; k < BASELINES; k++) begin
        if (!en[k] || !fixed[k])
          continue;
        first = base[k];
        last  = base[k] + pool_size(k) - 1;
        if (last >= BINS)
          return 0;
        bank = first / BANK_BINS;
        slots[bank] += 1;
        if (high[bank] > first % BANK_BINS)
          high[bank] = first % BANK_BINS;
        if (last / BANK_BINS != bank) begin
          bank = last / BANK_BINS;
          slots[bank] += 1;
          if (low[bank] < last % BANK_BINS + 1)
            low[bank] = last % BANK_BINS + 1;
        end
      end

      // hinted pools
      for (int k = 0; k < BASELINES; k++) begin
        if (!en[k] || fixed[k] || bank_hint[k] < 0)
          continue;
        bank = bank_hint[k];
        if (high[bank] - low[bank] < pool_size(k))
          return 0;
        base[k] = bank * BANK_BINS + low[bank];
        low[bank]   += pool_size(k);
        slots[bank] += 1;
      end

      // free pools
      for (int size = CHANNELS; size >= 1; size = size / 2) begin
        for (int k = 0; k < BASELINES; k++) begin
          if (!en[k] || fixed[k] || bank_hint[k] >= 0 || pool_size(k) != size)
            continue;
          bank = -1;
          for (int b = 0; b < BANKS; b++) begin
            if (slots[b] >= BANK_LIMIT || high[b] - low[b] < size)
              continue;
            if (bank < 0 || (high[b] - low[b]) * (BANK_LIMIT - slots[bank])
                            > (high[bank] - low[bank]) * (BANK_LIMIT - slots[b]))
              bank = b;
          end
          if (bank < 0)
            return 0;
          base[k] = bank * BANK_BINS + low[bank];
          low[bank]   += size;
          slots[bank] += 1;
        end
      end
      return 1;
    endfunction

    // Coarsen free pools until the pools fit the banks
    function bit place_fit();
      int pick;
      while (!place()) begin
        pick = -1;
        for (int k = 0; k < BASELINES; k++)
          if (en[k] && !fixed[k] && bank_hint[k] < 0 && merge[k] < 4
              && (pick < 0 || merge[k] < merge[pick]))
            pick = k;
        if (pick < 0)
          return 0;
        merge[pick] += 1;
      end
      return 1;
    endfunction

    // Largest number of updates that one block brings to one bank
    function int worst_bank_load();
      int load [BANKS];
      int worst = 0;
      int bank;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int b = 0; b < BANKS; b++)
          load[b] = 0;
        for (int k = 0; k < BASELINES; k++) begin
          if (!en[k])
            continue;
          bank = (base[k] + (channel >> merge[k])) / BANK_BINS;
          load[bank] += 1;
        end
        for (int b = 0; b < BANKS; b++)
          if (load[b] > worst)
            worst = load[b];
      end
      return worst;
    endfunction

    function bit pools_disjoint();
      bit taken [BINS];
      for (int b = 0; b < BINS; b++)
        taken[b] = 0;
      for (int k = 0; k < BASELINES; k++) begin
        if (!en[k])
          continue;
        for (int b = base[k]; b < base[k] + pool_size(k); b++) begin
          if (b >= BINS || taken[b])
            return 0;
          taken[b] = 1;
        end
      end
      return 1;
    endfunction

    function logic [31:0] word(int k);
      logic [31:0] value;
      value        = '0;
      value[10:0]  = 11'(base[k]);
      value[13:11] = 3'(merge[k]);
      value[17:14] = 4'(cadence[k] - 1);
      value[18]    = en[k];
      return value;
    endfunction
  endclass

endpackage
