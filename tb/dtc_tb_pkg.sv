// ============================================================================
// dtc_tb_pkg.sv  Shared state and settings of the testbench
// ============================================================================
package dtc_tb_pkg;

  import dtc_ref_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so every simulator draws the same sequence from one seed
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_rng(longint unsigned seed);
    rng_state = (seed * 64'h2545_F491_4F6C_DD1D) ^ 64'h9E37_79B9_7F4A_7C15;
    if (rng_state == 0) rng_state = 64'h1;
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return int'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic line_t rand_line();
    line_t line;
    for (int i = 0; i < 16; i++) line[32*i +: 32] = rand32();
    return line;
  endfunction

  // ==========================================================================
  // Settings changed by the tests
  // ==========================================================================

  // Ready of the outputs, in percent of cycles
  int rd_ready_pct   = 100;
  int wr_ready_pct   = 100;
  int rc_ready_pct   = 100;
  int walk_ready_pct = 100;

  // Forced stalls (ready low while set)
  bit rd_stall;
  bit wr_stall;
  bit rc_stall;

  // Walk responses: latency range in cycles, write delay and slow table lines
  int walk_lat_min   = 1;
  int walk_lat_max   = 40;
  int walk_wr_delay  = 40;
  int slow_line_latency[addr_t];

  // Compare results: delay range and gaps
  int cmp_delay_min  = 1;
  int cmp_delay_max  = 6;
  int cmp_gap_pct    = 0;
  int cmp_delay_once = 0;

  // Gaps in the host's request valids
  int rd_gap_pct     = 0;
  int wr_gap_pct     = 0;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  dtc_ref model;
  longint cycle;
  bit     enable_allowed;
  bit     quiet_ports;

  // Requests waiting to be offered
  typedef struct {
    addr_t addr;
  } rd_req_t;

  typedef struct {
    addr_t addr;
    line_t data;
    bit    unique_write;
  } wr_req_t;

  rd_req_t host_rd_q[$];
  wr_req_t host_wr_q[$];
  bit      host_hold;

  // Compare results waiting to be driven
  typedef struct {
    bit     match;
    longint due;
  } cmp_t;

  cmp_t cmp_q[$];

  // Measurement window of the sustained workload
  bit     window_on;
  longint window_reads;
  longint window_writes;
  int     window_latency_max;
  int     window_hits;
  int     latency_histogram[int];

  // Latency of the last read shown on sch_rd
  int     last_latency;
  int     latency_max_unheld;

  // ==========================================================================
  // Errors
  // ==========================================================================

  int    error_count;
  string first_error;

  function automatic void fail(string text);
    if (error_count == 0) first_error = text;
    error_count++;
    if (error_count <= 40) $display("ERROR [cycle %0d] %s", cycle, text);
    if (error_count == 41) $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void note(string text);
    $display("NOTE [cycle %0d] %s", cycle, text);
  endfunction

  // Drain the reference model's findings
  function automatic void collect_model_errors();
    while (model != null && model.errors.size() != 0) fail(model.errors.pop_front());
  endfunction

endpackage
