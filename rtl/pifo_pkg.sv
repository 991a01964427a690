// Sizes and field layouts shared by the scheduler's units.
package pifo_pkg;

  localparam int FLOW_BITS   = 7;
  localparam int DESC_BITS   = 48;
  localparam int RANK_BITS   = 16;
  localparam int TAG_BITS    = 13;
  localparam int LEVEL_BITS  = 3;
  localparam int LEVELS      = 8;
  localparam int TAG_SPAN    = 2048;  // live tags of a level lie within this after its service tag
  localparam int LENGTH_BITS = 14;
  localparam int SLOT_BITS   = 3;
  localparam int SLOTS       = 8;
  localparam int COUNT_BITS  = 4;

  // TIME AND SHAPING
  localparam int TIME_BITS      = 26;
  localparam int RATE_BITS      = 22;   // cycles per byte, 10.12 fixed point
  localparam int RATE_FRACTION  = 12;
  localparam int ELIG_BITS      = TIME_BITS + RATE_FRACTION;
  localparam int EDF_SHIFT      = 4;    // one deadline unit is 16 cycles
  localparam int ELIG_ENTRIES   = 32;
  localparam int SCRUB_PERIOD   = 1024;

  // FAIR QUEUING
  localparam int VTIME_BITS     = 32;
  localparam int FINISH_FRACTION = 15;
  localparam int FINISH_BITS    = VTIME_BITS + FINISH_FRACTION;
  localparam int FACTOR_BITS    = 12;
  localparam int DEADLINE_BITS  = 11;

  // RANK-STATE WORD
  localparam int CFG_BITS       = 17;   // formula, level, factor
  localparam logic [1:0] FORMULA_SFQ = 2'd0;
  localparam logic [1:0] FORMULA_SP  = 2'd1;
  localparam logic [1:0] FORMULA_EDF = 2'd2;

  // REQUESTS AND OUTPUT
  localparam int REQUEST_LIMIT  = 63;
  localparam int OUT_FIFO_DEPTH = 4;
  localparam int BACKLOG_DEPTH  = 4;

  localparam int SHAPED_LIMIT   = 32;

  // Wrap-around order of two tags of one level
  function automatic logic tag_before(input logic [TAG_BITS-1:0] a, input logic [TAG_BITS-1:0] b);
    logic [TAG_BITS-1:0] difference;
    difference = a - b;
    return difference[TAG_BITS-1];
  endfunction

  // Strict order of two ranks: level first, then tag with wrap-around
  function automatic logic rank_before(input logic [RANK_BITS-1:0] a, input logic [RANK_BITS-1:0] b);
    if (a[RANK_BITS-1 -: LEVEL_BITS] != b[RANK_BITS-1 -: LEVEL_BITS]) begin
      return a[RANK_BITS-1 -: LEVEL_BITS] < b[RANK_BITS-1 -: LEVEL_BITS];
    end
    return tag_before(a[TAG_BITS-1:0], b[TAG_BITS-1:0]);
  endfunction

  // Wrap-around order of two times of the time counter
  function automatic logic time_before(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

endpackage
