// ============================================================================
// xeng_pkg.sv : shared sizes, slot pairs and link words
// ============================================================================

package xeng_pkg;

  // Sizing
  localparam int LANES       = 17;
  localparam int SLOTS       = 34;
  localparam int PASSES      = (SLOTS + LANES - 1) / LANES;
  localparam int SAMPLES     = 32;
  localparam int CHANNELS    = 32;
  localparam int ANTENNAS    = 16;
  localparam int TILES       = 4;
  localparam int BANKS       = 8;
  localparam int BANK_ROWS   = 256;
  localparam int BINS        = BANKS * BANK_ROWS;
  localparam int SUM_BITS    = 14;
  localparam int ACC_BITS    = 32;
  localparam int PERIOD_BITS = 16;

  // Table word fields
  localparam int TABLE_BITS  = 28;

  typedef struct packed {
    logic [8:0]  reserved;
    logic        enable;
    logic [3:0]  cadence;
    logic [2:0]  merge;
    logic [10:0] base;
  } table_word_t;

  // Update word, tile to accumulator. Tile antenna p of a slot is 0, 1, 8
  // or 9, so only its bits 3 and 0 are sent.
  typedef struct packed {
    logic [PERIOD_BITS-1:0]     period;
    logic [1:0]                 ant_i_code;
    logic [3:0]                 ant_j;
    logic                       flush;
    logic                       ret;
    logic                       first;
    logic [10:0]                bin;
    logic signed [SUM_BITS-1:0] re;
    logic signed [SUM_BITS-1:0] im;
  } update_t;

  localparam int UPDATE_BITS = $bits(update_t);

  // Record word, accumulator to top and visibility output
  typedef struct packed {
    logic [PERIOD_BITS-1:0]     period;
    logic                       flush;
    logic [3:0]                 ant_i;
    logic [3:0]                 ant_j;
    logic [10:0]                bin;
    logic signed [ACC_BITS-1:0] re;
    logic signed [ACC_BITS-1:0] im;
  } record_t;

  localparam int RECORD_BITS = $bits(record_t);

  // A record port leaves out the bank bits of the bin, which the port number
  // gives.
  localparam int PORT_RECORD_BITS = RECORD_BITS - 3;

  // Tile pair of a slot
  function automatic logic [3:0] slot_ant_p(input int slot);
    int kind;
    if (slot < 4) begin
      return (slot < 2) ? 4'(slot) : 4'(slot + 6);
    end
    if (slot < 6) begin
      return 4'(slot - 4);
    end
    kind = (slot - 6) % 4;
    case (kind)
      0:       return 4'd0;
      1:       return 4'd8;
      2:       return 4'd1;
      default: return 4'd9;
    endcase
  endfunction

  function automatic logic [3:0] slot_ant_q(input int slot);
    int distance;
    int kind;
    if (slot < 4) begin
      return (slot < 2) ? 4'(slot) : 4'(slot + 6);
    end
    if (slot < 6) begin
      return 4'(slot + 4);
    end
    distance = (slot - 6) / 4 + 1;
    kind     = (slot - 6) % 4;
    case (kind)
      0:       return 4'(distance);
      1:       return 4'((8 + distance) % 16);
      2:       return 4'(1 + distance);
      default: return 4'((9 + distance) % 16);
    endcase
  endfunction

endpackage
