// ============================================================================
// dtc_pkg.sv  Shared sizes of the translation cache
// ============================================================================
package dtc_pkg;

  // Address and pointer fields
  localparam int ADDR_W     = 40;
  localparam int KEY_W      = 37;
  localparam int LP_TAG_W   = 29;
  localparam int PFP_W      = 30;
  localparam int PTR_W      = 32;
  localparam int TAG_W      = 12;
  localparam int SET_W      = 8;
  localparam int WORD_W     = 7;
  localparam int LINE_W     = 512;
  localparam int FP_W       = 64;

  // Miss-status file
  // The testbench's runs at other counts set DTC_MSHR_ENTRIES (8 to 20)
`ifdef DTC_MSHR_ENTRIES
  localparam int MSHR_ENTRIES = `DTC_MSHR_ENTRIES;
`else
  localparam int MSHR_ENTRIES = 16;
`endif
  localparam int ENTRY_W      = 5;
  localparam int HELD_SLOTS   = 32;

  // Order numbers
  localparam int SEQ_W  = 8;
  localparam int RSEQ_W = 8;

  // No read in flight is more than this many read numbers old
  localparam int READ_WINDOW = 128;

  // Writes between acceptance and retirement from the reorder buffer
  localparam int ROB_ENTRIES = 32;

  // Slices and walk ids
  localparam int SLICES  = 8;
  localparam int SLICE_W = 3;
  localparam int WALK_ID_W = 8;

  // Begins that a read may leave the top ahead of, up to its line's write,
  // and the begin takes that a read parked in a slice waits for
  localparam int AHEAD_W = 3;
  localparam int PARK_W  = 5;

  // Slice request queue depths (credits held by the top)
  localparam int LOOKUP_CREDITS   = 8;
  localparam int BEGIN_CREDITS    = 8;
  localparam int COMPLETE_CREDITS = 8;
  localparam int FPLOOKUP_CREDITS = 8;
  localparam int FPINSERT_CREDITS = 8;

  // Top response buffers per slice (credits held by the slice)
  localparam int READ_CREDITS     = 5;
  localparam int LATE_CREDITS     = 1;
  localparam int WRITE_CREDITS    = 2;
  localparam int REFCNT_CREDITS   = 2;
  localparam int FPRESULT_CREDITS = 2;
  localparam int WALK_CREDITS     = 2;

  // Slice commands
  localparam logic [1:0] CMD_LP_FLUSH      = 2'd1;
  localparam logic [1:0] CMD_FP_INVALIDATE = 2'd2;

  // Bounded wait of other accesses behind reads
  localparam int BOUND_WAIT = 8;

endpackage
