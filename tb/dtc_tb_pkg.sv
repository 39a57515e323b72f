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

  // The first read of a table line named here takes its latency, then every name is dropped
  int slow_once_latency[addr_t];

  // Compare results: delay range and gaps
  int cmp_delay_min  = 1;
  int cmp_delay_max  = 6;
  int cmp_gap_pct    = 0;
  int cmp_delay_once = 0;
  bit cmp_stall;

  // Gaps in the host's request valids
  int rd_gap_pct     = 0;
  int wr_gap_pct     = 0;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  dtc_ref model;
  longint cycle;
  bit     enable_allowed;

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
  bit      host_hold_wr;
  int      host_rd_pushed;
  int      host_wr_pushed;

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
  longint window_walks;
  int     latency_histogram[int];
  longint window_reads_by_slice[dtc_pkg::SLICES];
  longint window_writes_by_slice[dtc_pkg::SLICES];
  int     window_latency_by_slice[dtc_pkg::SLICES];

  // sch_rc transfers counted at each pointer's sch_wr handshake and at its own increment
  longint rc_transfers;
  longint rc_mark_at_wr[ptr_t];
  longint rc_mark_at_rc[ptr_t];

  // Latency of the last read shown on sch_rd
  int     last_latency;
  int     latency_max_unheld;

  // Cycles with tl_rd_ready or tl_wr_ready low while ready_count_on is set
  bit     ready_count_on;
  longint rd_ready_low_cycles;
  longint wr_ready_low_cycles;

  // ==========================================================================
  // Time, resets and port state shared with the test program
  // ==========================================================================

  real    period_ns = 1.25;
  longint pclk_count;
  bit     drive_rst_n;
  bit     drive_presetn;
  longint walk_req_last;
  bit     walk_rsp_log_on;
  longint walk_rsp_log[$];
  longint reset_release_cycle;
  bit     init_check_pending;
  longint watchdog_limit = 60000;
  bit     stop_now;
  longint last_rd_accept;
  longint last_wr_accept;
  longint read_accept_last[addr_t];
  longint read_done_last[addr_t];
  bit     read_log_on;
  longint read_log[$];

  // Translated reads in the order sch_rd first shows them, while read_log_on is set
  typedef struct {
    addr_t  addr;
    longint accept_cycle;
    int     latency;
  } read_shown_t;

  read_shown_t read_shown_log[$];

  // ==========================================================================
  // APB requests served by the APB agent
  // ==========================================================================

  typedef struct {
    int          ticket;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } apb_req_t;

  typedef struct {
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
  } apb_rsp_t;

  apb_req_t apb_req_q[$];
  apb_rsp_t apb_rsp[int];
  int       apb_tickets;
  int       apb_served;
  int       apb_accesses;
  int       apb_longest_wait;
  longint   apb_setup_cycle;

  // ==========================================================================
  // Walk responder state
  // ==========================================================================

  typedef struct {
    logic [7:0] id;
    addr_t      addr;
    line_t      data;
    longint     due;
  } walk_rsp_t;

  typedef struct {
    addr_t      addr;
    logic [3:0] word;
    ptr_t       wdata;
    longint     due;
    int         order;
  } walk_posted_t;

  typedef struct {
    longint cycle;
    ptr_t   ptr;
  } writeback_t;

  walk_rsp_t    walk_responses[$];
  walk_posted_t walk_posted[$];

  // Posted writes of one table line land in acceptance order
  int           walk_line_accepted[addr_t];
  int           walk_line_applied[addr_t];
  longint       walk_line_due[addr_t];
  int           walk_hold_next[addr_t];
  ptr_t         walk_written[addr_t][int];
  int           walk_writes_behind;
  int           walk_reads_behind;

  // Last read request and last response taken of each table line by slice, and the write-backs
  // of each host line
  longint       walk_read_by_slice[addr_t][int];
  longint       walk_rsp_by_slice[addr_t][int];
  writeback_t   writebacks[addr_t][$];
  bit           walk_outstanding[256];
  int           walk_reads;
  int           walk_writes;
  int           walk_level1_reads;
  int           walk_level2_reads;
  int           walk_max_outstanding;
  int           walk_strays;
  int           walk_reads_by_line[addr_t];
  int           walk_writes_by_line[addr_t];

  function automatic int walk_outstanding_count();
    int count;
    count = 0;
    foreach (walk_outstanding[i]) count += walk_outstanding[i];
    return count;
  endfunction

  // Posted writes reach the table, oldest first. The due cycles of one line never fall, so its
  // writes land in acceptance order, and the order number checks that.
  function automatic void walk_apply_posted(addr_t only_addr, bit every_line, bit only_due);
    walk_posted_t keep[$];
    foreach (walk_posted[i]) begin
      if ((every_line || walk_posted[i].addr == only_addr) && (!only_due || walk_posted[i].due <= cycle)) begin
        if (!walk_line_applied.exists(walk_posted[i].addr)) walk_line_applied[walk_posted[i].addr] = 0;
        if (walk_posted[i].order != walk_line_applied[walk_posted[i].addr])
          fail($sformatf("walk responder applied write %0d of table line %010h as number %0d",
                         walk_posted[i].order, walk_posted[i].addr, walk_line_applied[walk_posted[i].addr]));
        walk_line_applied[walk_posted[i].addr] = walk_posted[i].order + 1;
        model.dram.set_word(walk_posted[i].addr, int'(walk_posted[i].word), walk_posted[i].wdata);
      end else begin
        keep.push_back(walk_posted[i]);
      end
    end
    walk_posted = keep;
  endfunction

  function automatic int walk_posted_count(addr_t line_addr);
    int count;
    count = 0;
    foreach (walk_posted[i]) if (walk_posted[i].addr == line_addr) count++;
    return count;
  endfunction

  // Write-backs of a host line taken at or after a cycle
  function automatic int writebacks_since(addr_t host, longint from_cycle);
    writeback_t seen[$];
    int count;
    count = 0;
    if (writebacks.exists(host)) seen = writebacks[host];
    foreach (seen[i]) if (seen[i].cycle >= from_cycle) count++;
    return count;
  endfunction

  function automatic longint walk_read_cycle(addr_t line_addr, int slice);
    if (!walk_read_by_slice.exists(line_addr) || !walk_read_by_slice[line_addr].exists(slice)) return -1;
    return walk_read_by_slice[line_addr][slice];
  endfunction

  function automatic longint walk_rsp_cycle(addr_t line_addr, int slice);
    if (!walk_rsp_by_slice.exists(line_addr) || !walk_rsp_by_slice[line_addr].exists(slice)) return -1;
    return walk_rsp_by_slice[line_addr][slice];
  endfunction

  function automatic void walk_drain_posted();
    walk_apply_posted('0, 1'b1, 1'b0);
  endfunction

  function automatic int walk_line_reads(addr_t line_addr);
    return walk_reads_by_line.exists(line_addr) ? walk_reads_by_line[line_addr] : 0;
  endfunction

  function automatic int walk_line_writes(addr_t line_addr);
    return walk_writes_by_line.exists(line_addr) ? walk_writes_by_line[line_addr] : 0;
  endfunction

  // Reads outstanding on the walk ids of one slice, {slice, entry}
  function automatic int walk_outstanding_in_slice(int slice);
    int count;
    count = 0;
    for (int entry = 0; entry < 32; entry++) count += walk_outstanding[slice * 32 + entry];
    return count;
  endfunction

  // A response for an id with no read outstanding, which the block must take and drop. Entry 31
  // is one that no entry can hold.
  function automatic void walk_inject_stray(int slice, int entry = 31);
    walk_rsp_t response;
    response.id   = {3'(slice), 5'(entry)};
    response.addr = '0;
    response.data = rand_line();
    response.due  = cycle;
    walk_responses.push_back(response);
    walk_strays++;
  endfunction

  function automatic int walk_strays_queued();
    int count;
    count = 0;
    foreach (walk_responses[i]) if (walk_responses[i].addr == '0) count++;
    return count;
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================

  int    error_count;
  string first_error;
  bit    verdict_given;

  function automatic void fail(string text);
    if (verdict_given) return;
    if (error_count == 0) first_error = text;
    error_count++;
    if (error_count <= 40) $display("ERROR [cycle %0d] %s", cycle, text);
    if (error_count == 41) $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void note(string text);
    $display("NOTE [cycle %0d] %s", cycle, text);
  endfunction

  // What is still in flight, as errors
  function automatic void issues_to_errors(string what);
    string issues[$];
    model.idle_issues(issues);
    if (cmp_q.size() != 0) issues.push_back($sformatf("%0d compare results not driven", cmp_q.size()));
    if (host_rd_q.size() != 0 || host_wr_q.size() != 0)
      issues.push_back($sformatf("host still holds %0d reads and %0d writes",
                                 host_rd_q.size(), host_wr_q.size()));
    if (walk_outstanding_count() != 0 || walk_responses.size() != 0)
      issues.push_back($sformatf("walk responder: %0d reads outstanding, %0d responses queued",
                                 walk_outstanding_count(), walk_responses.size()));
    foreach (issues[i]) fail($sformatf("%s: %s", what, issues[i]));
  endfunction

  // Drain the reference model's findings
  function automatic void collect_model_errors();
    while (model != null && model.errors.size() != 0) fail(model.errors.pop_front());
  endfunction

endpackage
