// ============================================================================
// dtc_mshr.sv  Miss-status file and LP access control
// ============================================================================
module dtc_mshr
  import dtc_pkg::*;
#(
  parameter int ENTRIES = MSHR_ENTRIES
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      init_active,

  // New reads
  input  logic                      read_valid,
  input  logic                      read_fresh,
  input  logic                      read_turn,
  input  logic                      read_next,
  input  logic [KEY_W-1:0]          read_key,
  input  logic [TAG_W-1:0]          read_tag,
  input  logic [RSEQ_W-1:0]         read_rseq,
  input  logic [PARK_W-1:0]         read_wait_begins,
  output logic                      read_take,
  output logic                      read_allocated,

  // Replayed reads
  input  logic                      replay_valid,
  input  logic [$clog2(HELD_SLOTS)-1:0] replay_slot,
  input  logic [KEY_W-1:0]          replay_key,
  input  logic [TAG_W-1:0]          replay_tag,
  input  logic [RSEQ_W-1:0]         replay_rseq,
  output logic                      replay_take,

  // Held-read slots
  input  logic                      slot_available,
  input  logic [$clog2(HELD_SLOTS)-1:0] slot_index,
  input  logic                      replay_line_clear,
  output logic                      restart_valid,
  output logic [KEY_W-1:0]          restart_key,
  output logic                      slot_reserve,
  output logic                      outcome_valid,
  output logic [$clog2(HELD_SLOTS)-1:0] outcome_slot,
  output logic                      outcome_replay,
  output logic                      outcome_held,
  output logic [$clog2(ENTRIES)-1:0] outcome_entry,
  output logic                      outcome_victim,
  output logic [KEY_W-1:0]          outcome_key,
  output logic [TAG_W-1:0]          outcome_tag,
  output logic [RSEQ_W-1:0]         outcome_rseq,
  output logic                      outcome_park,
  output logic [PARK_W-1:0]         outcome_park_count,
  output logic                      begin_bind,
  output logic [$clog2(ENTRIES)-1:0] begin_entry,
  output logic [ENTRIES-1:0]        release_primary,
  output logic [ENTRIES-1:0]        release_all,

  // Remap begins
  input  logic                      begin_turn,
  input  logic [KEY_W-1:0]          begin_key,
  input  logic [TAG_W-1:0]          begin_tag,
  input  logic [SEQ_W-1:0]          begin_seq,
  output logic                      begin_take,

  // Remap completes
  input  logic                      complete_valid,
  input  logic [SEQ_W-1:0]          complete_seq,
  input  logic [PTR_W-1:0]          complete_ptr,
  input  logic                      complete_dup,
  output logic                      complete_take,

  // Notices
  input  logic                      walkword_valid,
  input  logic [ENTRY_W-1:0]        walkword_entry,
  input  logic [PTR_W-1:0]          walkword_word,
  input  logic                      accepted_valid,
  input  logic [ENTRY_W-1:0]        accepted_entry,
  input  logic                      compare_valid,
  input  logic [ENTRY_W-1:0]        compare_entry,
  input  logic                      compare_match,
  input  logic [PTR_W-1:0]          compare_ptr,

  // Flush command
  input  logic                      flush_start,
  output logic                      flush_done,

  // LP read lane
  output logic                      lp_read_fire,
  output logic                      lp_read_half,
  output logic [WORD_W-1:0]         lp_read_word,
  output logic [LP_TAG_W-1:0]       lp_read_lp_tag,
  output logic                      lp_read_respond,
  output logic [TAG_W-1:0]          lp_read_tag,
  output logic [RSEQ_W-1:0]         lp_read_rseq,
  output logic                      lp_read_late,
  input  logic                      lp_read_hit,

  // LP auxiliary lane
  output logic                      lp_aux_fire,
  output logic                      lp_aux_half,
  output logic [WORD_W-1:0]         lp_aux_word,
  output logic                      lp_aux_write,
  output logic [3:0]                lp_aux_way_mask,
  output logic [63:0]               lp_aux_wdata,
  output logic [LP_TAG_W-1:0]       lp_aux_lp_tag,
  output logic [3:0]                lp_aux_pinned,
  input  logic                      lp_aux_hit,
  input  logic [1:0]                lp_aux_hit_way,
  input  logic [PTR_W-1:0]          lp_aux_hit_ptr,
  input  logic                      lp_victim_ok,
  input  logic [1:0]                lp_victim_way,
  input  logic                      lp_victim_dirty,
  input  logic [LP_TAG_W-1:0]       lp_victim_tag,
  input  logic [PTR_W-1:0]          lp_victim_ptr,
  input  logic                      lp_flush_found,
  input  logic [1:0]                lp_flush_way,
  input  logic [LP_TAG_W-1:0]       lp_flush_tag,
  input  logic [PTR_W-1:0]          lp_flush_ptr,
  input  logic                      lp_flush_blocked,

  // Response queues
  input  logic                      read_space,
  input  logic                      late_space,
  output logic                      read_in_flight,
  output logic                      fill_valid,
  output logic [PTR_W-1:0]          fill_ptr,
  output logic [TAG_W-1:0]          fill_tag,
  output logic [RSEQ_W-1:0]         fill_rseq,
  output logic                      fill_unmapped,
  input  logic                      fill_grant,
  output logic                      write_valid,
  output logic [PTR_W-1:0]          write_ptr,
  output logic [TAG_W-1:0]          write_tag,
  output logic                      write_dup,
  output logic [ENTRY_W-1:0]        write_entry,
  output logic                      refcnt_needed,
  output logic                      refcnt_inc_valid,
  output logic [PTR_W-1:0]          refcnt_inc_ptr,
  output logic                      refcnt_dec_valid,
  output logic [PTR_W-1:0]          refcnt_dec_ptr,
  input  logic                      write_grant,
  output logic                      walk_valid,
  output logic [ENTRY_W-1:0]        walk_entry,
  output logic                      walk_level2,
  output logic                      walk_write,
  output logic [KEY_W-1:0]          walk_key,
  output logic [PTR_W-1:0]          walk_base,
  output logic [PTR_W-1:0]          walk_wdata,
  input  logic                      walk_grant
);

  localparam int SLOT_W   = $clog2(HELD_SLOTS);
  localparam int WAIT_W   = $clog2(BOUND_WAIT + 1);
  localparam int IDX_W    = $clog2(ENTRIES);

  // ==========================================================================
  // Encodings
  // ==========================================================================
  typedef enum logic [1:0] {
    KIND_READ  = 2'd0,
    KIND_REMAP = 2'd1,
    KIND_WB    = 2'd2
  } kind_t;

  typedef enum logic [3:0] {
    S_WAIT     = 4'd0,
    S_LOOKUP   = 4'd1,
    S_WALK1    = 4'd2,
    S_WALK1W   = 4'd3,
    S_WALK2    = 4'd4,
    S_WALK2W   = 4'd5,
    S_FILL     = 4'd6,
    S_SENDRD   = 4'd7,
    S_PARK     = 4'd8,
    S_APPLY    = 4'd9,
    S_SENDWR   = 4'd10,
    S_WACC     = 4'd11,
    S_WCMP     = 4'd12,
    S_WBWRITE  = 4'd13
  } state_t;

  typedef enum logic [2:0] {
    OP_BEGIN_READ    = 3'd0,
    OP_INSTALL_READ  = 3'd1,
    OP_INSTALL_WRITE = 3'd2,
    OP_APPLY_WRITE   = 3'd3,
    OP_FLUSH_READ    = 3'd4,
    OP_FLUSH_WRITE   = 3'd5
  } op_t;

  typedef enum logic [1:0] {
    FL_IDLE  = 2'd0,
    FL_READ  = 2'd1,
    FL_BUSY  = 2'd2,
    FL_DRAIN = 2'd3
  } flush_state_t;

  // LP word layout: {reserved, dirty, valid, pointer, tag}
  function automatic logic [63:0] lp_word(input logic dirty,
                                          input logic [PTR_W-1:0] pointer,
                                          input logic [LP_TAG_W-1:0] tag);
    lp_word = {1'b0, dirty, 1'b1, pointer, tag};
  endfunction

  function automatic logic [IDX_W-1:0] lowest(input logic [ENTRIES-1:0] vector);
    lowest = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (vector[index]) begin
        lowest = IDX_W'(index);
      end
    end
  endfunction

  function automatic logic [IDX_W-1:0] highest(input logic [ENTRIES-1:0] vector);
    highest = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (vector[index]) begin
        highest = IDX_W'(index);
      end
    end
  endfunction

  // Lowest set bit as a one-hot vector, and its index
  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] vector);
    first_one = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [IDX_W-1:0] encode(input logic [ENTRIES-1:0] vector);
    encode = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (vector[index]) begin
        encode = encode | IDX_W'(index);
      end
    end
  endfunction

  // Round robin: the first request above the last grant, else the lowest
  function automatic logic [IDX_W-1:0] after(input logic [ENTRIES-1:0] vector,
                                             input logic [IDX_W-1:0]   last);
    logic [ENTRIES-1:0] upper;
    for (int index = 0; index < ENTRIES; index++) begin
      upper[index] = vector[index] && (IDX_W'(index) > last);
    end
    after = (|upper) ? lowest(upper) : lowest(vector);
  endfunction

  function automatic logic [ENTRIES-1:0] onehot(input logic [IDX_W-1:0] index);
    onehot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (index == IDX_W'(entry)) begin
        onehot[entry] = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Entry registers
  // ==========================================================================
  logic [ENTRIES-1:0]   e_valid;
  logic [ENTRIES-1:0]   e_reserved;
  logic [ENTRIES-1:0]   e_waiting;
  logic [ENTRIES-1:0]   e_restart;
  logic [ENTRIES-1:0]   e_wait_victim;
  logic [ENTRIES-1:0]   e_succ_primary;
  logic [ENTRIES-1:0]   e_succ_victim;
  logic [ENTRIES-1:0]   e_pin_valid;
  logic [ENTRIES-1:0]   e_complete;
  logic [ENTRIES-1:0]   e_dup;
  logic [ENTRIES-1:0]   e_victim_valid;
  logic [ENTRIES-1:0]   e_flush;
  logic [ENTRIES-1:0]   e_lp_busy;
  kind_t                e_kind       [ENTRIES];
  state_t               e_state      [ENTRIES];
  logic [IDX_W-1:0]   e_wait_on    [ENTRIES];
  logic [1:0]           e_pin_way    [ENTRIES];

  // Payload, clock gated per entry
  logic [KEY_W-1:0]     e_key        [ENTRIES];
  logic [TAG_W-1:0]     e_tag        [ENTRIES];
  logic [SEQ_W-1:0]     e_order      [ENTRIES];
  logic [PTR_W-1:0]     e_old        [ENTRIES];
  logic [PTR_W-1:0]     e_new        [ENTRIES];
  logic [LP_TAG_W-1:0]  e_victim_tag [ENTRIES];

  // Entry releases, and the same a cycle later
  logic [ENTRIES-1:0]   release_primary_q;
  logic [ENTRIES-1:0]   release_all_q;

  // ==========================================================================
  // Arrival stage: candidates
  // ==========================================================================
  logic                 r_valid;
  logic                 r_replay;
  logic [KEY_W-1:0]     r_key;
  logic [TAG_W-1:0]     r_tag;
  logic [RSEQ_W-1:0]    r_rseq;
  logic                 r_half;

  logic [IDX_W-1:0]   restart_entry;
  logic                 b_restart;
  logic                 restart_settled;
  logic [KEY_W-1:0]     b_key;
  logic                 b_go;

  // A new read goes in its turn, or together with the begin ahead of it.
  // read_turn also covers the reads that the slice ingress lets pass waiting
  // begins, and a read that passes a begin of its line is parked (r_park).
  logic                 read_candidate;

  assign read_candidate = read_turn || read_next;
  // A replay takes the lane only from a new read that cannot issue. Each
  // lane cycle that a replay took put every later read of a busy slice a
  // cycle later, and two such cycles sent hits past their deadline. While
  // reads come every cycle the replay waits until the read window stops
  // tl_rd_ready. A new read without a slot or a read credit gives way at
  // once, since the replay may be what frees them, and one that left the
  // lane idle for its turn or an entry gives way in the next cycle. The
  // idle cycle is registered to keep the begin's allocation off the key
  // compare. A new read loses its lane for one cycle at most, to an urgent
  // auxiliary operation, because a hit has one cycle to spare.
  logic                 read_delayed;
  logic                 read_ready;
  logic                 lane_idle;

  assign r_valid  = read_candidate || replay_valid;
  assign r_key    = r_replay ? replay_key  : read_key;
  assign r_tag    = r_replay ? replay_tag  : read_tag;
  assign r_rseq   = r_replay ? replay_rseq : read_rseq;
  assign r_half   = r_key[SET_W-1];

  // Free entries: begins and flushes take the lowest, reads reserve the highest
  logic [ENTRIES-1:0]   free_vector;
  logic                 any_free;
  logic                 two_free;
  logic                 three_free;
  logic [ENTRIES-1:0]   free_above_low;
  logic [IDX_W-1:0]   low_free;
  logic [IDX_W-1:0]   high_free;

  assign free_vector = ~e_valid & ~e_reserved;
  assign any_free    = |free_vector;
  assign low_free    = lowest(free_vector);
  assign high_free   = highest(free_vector);
  assign two_free    = any_free && (low_free != high_free);

  assign free_above_low = free_vector & ~first_one(free_vector);
  assign three_free     = |(free_above_low & ~first_one(free_above_low));

  logic                 lock;

  // The begin compare serves a new begin or a restart. A begin that can
  // allocate goes first, so a begin that waits for entries does not hold up
  // the starts that would free them. A begin leaves two entries free for
  // reads and replays, because a read keeps its reservation through its macro
  // stage and the reads of a slice must issue in back-to-back cycles. A
  // restart waits while a released read of its line has not replayed,
  // because that read is older.
  logic                 ba_ready;
  logic                 ba_go;
  logic                 rs_ready;
  logic                 rs_priority;
  logic                 rs_go;

  assign ba_ready  = begin_turn && !init_active && three_free;
  assign rs_ready  = restart_valid && restart_settled && !init_active && !lock && replay_line_clear;
  assign b_restart = restart_valid && (rs_priority || !ba_ready);
  assign b_key     = b_restart ? restart_key : begin_key;
  assign ba_go     = ba_ready && !b_restart;

  // ==========================================================================
  // Arrival compare
  // ==========================================================================
  logic [ENTRIES-1:0]   set_match_r;
  logic [ENTRIES-1:0]   set_match_b;
  logic [ENTRIES-1:0]   key_match_r;
  logic [ENTRIES-1:0]   victim_match_r;
  logic [ENTRIES-1:0]   line_match_r;
  logic [ENTRIES-1:0]   match_r;
  logic [ENTRIES-1:0]   tail_r;
  logic [ENTRIES-1:0]   key_match_b;
  logic [ENTRIES-1:0]   victim_match_b;
  logic [ENTRIES-1:0]   self_b;
  logic [ENTRIES-1:0]   match_b;
  logic [ENTRIES-1:0]   tail_b;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      // A dirty victim shares its set with the entry's own line
      set_match_r[entry]    = (e_key[entry][SET_W-1:0] == r_key[SET_W-1:0]);
      set_match_b[entry]    = (e_key[entry][SET_W-1:0] == b_key[SET_W-1:0]);
      key_match_r[entry]    = set_match_r[entry] && (e_key[entry][KEY_W-1:SET_W] == r_key[KEY_W-1:SET_W]);
      victim_match_r[entry] = e_victim_valid[entry] && set_match_r[entry]
                            && (e_victim_tag[entry] == r_key[KEY_W-1:SET_W]);
      // Older remaps of a replayed read's line have completed and younger ones must not be seen
      line_match_r[entry]   = key_match_r[entry] && (!r_replay || (e_kind[entry] != KIND_REMAP));
      key_match_b[entry]    = set_match_b[entry] && (e_key[entry][KEY_W-1:SET_W] == b_key[KEY_W-1:SET_W]);
      victim_match_b[entry] = e_victim_valid[entry] && set_match_b[entry]
                            && (e_victim_tag[entry] == b_key[KEY_W-1:SET_W]);
    end
  end

  // A restarting remap skips waiting entries, which are all younger entries of its line
  assign self_b  = b_restart ? (onehot(restart_entry) | e_waiting) : '0;
  assign match_r = e_valid & (line_match_r | victim_match_r);
  assign tail_r  = e_valid & ((line_match_r & ~e_succ_primary) | (victim_match_r & ~e_succ_victim));
  assign match_b = e_valid & ~self_b & (key_match_b | victim_match_b);
  assign tail_b  = e_valid & ~self_b & ((key_match_b & ~e_succ_primary)
                                       | (victim_match_b & ~e_succ_victim));

  // Macro-stage read registers
  logic                 m_valid;
  logic                 m_replay;
  logic [SLOT_W-1:0]    m_slot;
  logic [IDX_W-1:0]   m_entry;
  logic                 m_held;
  logic [IDX_W-1:0]   m_hold_entry;
  logic                 m_hold_victim;
  logic [KEY_W-1:0]     m_key;
  logic [TAG_W-1:0]     m_tag;
  logic [RSEQ_W-1:0]    m_rseq;
  logic                 m_park;
  logic [PARK_W-1:0]    m_park_count;

  // A read whose target released in its arrival cycle is not held. The
  // target's line was final in the LP by then, so the read's own macro read
  // is used, and a miss allocates the reserved entry. A replay would add
  // three cycles to a read taken just after its write left on sch_wr.
  logic                 m_released;
  logic                 m_waits;

  assign m_released = release_all_q[m_hold_entry]
                    || (release_primary_q[m_hold_entry] && !m_hold_victim);
  assign m_waits    = (m_held && !m_released) || m_park;

  // A read that misses in the macro stage owns its line from the next edge
  logic                 m_allocates;
  logic                 follow_r;
  logic                 follow_b;
  logic                 same_cycle_r;

  assign m_allocates = m_valid && !m_waits && !lp_read_hit;
  assign read_allocated = m_allocates && !m_replay;
  assign follow_r    = m_allocates && (m_key == r_key);
  assign follow_b    = m_allocates && (m_key == b_key);

  // Hold decisions
  logic                 r_hold;
  logic [ENTRIES-1:0]   r_match_pick;
  logic [ENTRIES-1:0]   r_match_vector;
  logic [IDX_W-1:0]   r_target;
  logic                 r_target_victim;
  logic                 b_hold;
  logic                 b_chain_waits;
  logic                 b_follow;
  logic [IDX_W-1:0]   b_tail_index;
  logic [ENTRIES-1:0]   b_tail_vector;
  logic [ENTRIES-1:0]   b_target_vector;
  logic [IDX_W-1:0]   b_target;
  logic                 b_target_victim;

  // A new read waits on the youngest entry of its line, the end of its chain of
  // waiting remaps. A replay meets at most one owner of its line.
  assign r_match_pick      = r_replay                  ? match_r
                           : (|(tail_r & e_waiting)) ? (tail_r & e_waiting)
                           : (|tail_r)               ? tail_r
                           :                           match_r;
  assign r_match_vector    = first_one(r_match_pick);
  assign same_cycle_r      = ba_go && !r_replay && (begin_key == r_key);
  assign r_hold            = (|match_r) || follow_r || same_cycle_r;

  // A new read behind an older begin of its line that has not allocated is
  // parked until that begin allocates, also when it allocates in this cycle.
  // ba_go is left out to spare its load.
  logic                 r_park;

  assign r_park            = !r_replay && (read_wait_begins != '0);
  assign r_target          = same_cycle_r ? low_free : ((|match_r) ? encode(r_match_vector) : m_entry);
  assign r_target_victim   = !same_cycle_r && (|(victim_match_r & r_match_vector));

  // Waiting remaps of a line form one chain after its active entry, and a new begin joins its end.
  // A read miss in the macro stage becomes the active entry, so it is followed only while no
  // remap of the line waits, because a waiting remap will start behind that read.
  assign b_chain_waits     = |(tail_b & e_waiting);
  assign b_follow          = follow_b && !b_chain_waits;
  assign b_tail_vector     = first_one(b_chain_waits ? (tail_b & e_waiting) : tail_b);
  assign b_tail_index      = encode(b_tail_vector);
  assign b_target_vector   = b_follow ? onehot(m_entry) : b_tail_vector;
  assign b_hold            = (|match_b) || follow_b;
  assign b_target          = b_follow ? m_entry : b_tail_index;
  assign b_target_victim   = !b_follow && (|(victim_match_b & b_tail_vector));

  // ==========================================================================
  // Arrival stage: issue
  // ==========================================================================
  logic                 ax_valid;
  op_t                  ax_op;
  logic [IDX_W-1:0]   ax_entry;
  logic                 ax_half;
  logic [WORD_W-1:0]    ax_word;
  logic                 ax_write;
  logic [3:0]           ax_way_mask;
  logic [63:0]          ax_wdata;
  logic [WAIT_W-1:0]    ax_wait;
  logic [WAIT_W-1:0]    rs_wait;

  logic                 entry_ok;
  logic                 ax_ready;
  logic                 ax_urgent;
  logic                 ax_conflict;
  logic                 rs_conflict;
  logic                 ax_can;
  logic                 rs_can;
  logic                 ax_first;
  logic                 ax_fire;
  logic                 steal;
  logic                 order_block;
  logic                 aux_takes_entry;
  logic                 r_go;

  // The last free entry goes to a begin or flush read, so a read never blocks them
  assign entry_ok    = any_free;
  assign ax_ready    = ax_valid && !init_active && ((ax_op != OP_FLUSH_READ) || (entry_ok && !ba_go));
  assign ax_urgent   = (ax_wait >= WAIT_W'(BOUND_WAIT));
  assign rs_priority = (rs_wait >= WAIT_W'(BOUND_WAIT));
  assign ax_conflict = r_valid && (r_half == ax_half);
  assign rs_conflict = r_valid && (r_half == restart_key[SET_W-1]);
  assign ax_can      = ax_ready && (!ax_conflict || (ax_urgent && !read_delayed));
  assign rs_can      = b_restart && rs_ready && (!rs_conflict || (rs_priority && !read_delayed));
  assign ax_first    = (ax_op == OP_INSTALL_WRITE) || (ax_op == OP_FLUSH_WRITE) || ax_urgent;
  assign ax_fire     = ax_can && (ax_first || !rs_can);
  assign rs_go       = rs_can && !ax_fire;
  assign b_go        = ba_go || rs_go;
  assign steal       = (ax_fire && ax_conflict) || (rs_go && rs_conflict);

  // A new read waits for its turn in arrival order
  assign order_block = read_valid && !read_turn && !(read_next && ba_go);

  // Replay or new read, as the comment on read_candidate gives
  assign read_ready = read_candidate && read_space && slot_available && !(lane_idle && late_space && !read_delayed);
  assign r_replay   = replay_valid && !read_ready;

  assign aux_takes_entry = ba_go || (ax_fire && (ax_op == OP_FLUSH_READ));
  // Replays answer late, and their results queue apart from new reads' hits
  assign r_go = r_valid && !init_active && !steal && (two_free || (any_free && !aux_takes_entry))
             && (r_replay ? late_space : (read_space && slot_available && !order_block));

  assign read_take   = r_go && !r_replay;
  assign replay_take = r_go && r_replay;
  assign begin_take  = ba_go;
  assign slot_reserve = r_go && !r_replay;

  // LP lanes
  assign lp_read_fire    = r_go;
  assign lp_read_half    = r_half;
  assign lp_read_word    = r_key[WORD_W-1:0];
  assign lp_read_lp_tag  = r_key[KEY_W-1:SET_W];

  assign lp_aux_fire     = ax_fire || rs_go;
  assign lp_aux_half     = rs_go ? restart_key[SET_W-1] : ax_half;
  assign lp_aux_word     = rs_go ? restart_key[WORD_W-1:0] : ax_word;
  assign lp_aux_write    = !rs_go && ax_write;
  assign lp_aux_way_mask = ax_way_mask;
  assign lp_aux_wdata    = ax_wdata;
  assign lp_aux_lp_tag   = rs_go ? restart_key[KEY_W-1:SET_W] : ax_wdata[LP_TAG_W-1:0];

  // ==========================================================================
  // Macro stage: read lane
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_valid      <= 1'b0;
      read_delayed <= 1'b0;
      lane_idle    <= 1'b0;
    end else begin
      m_valid      <= r_go;
      read_delayed <= read_candidate && !read_take && steal;
      lane_idle    <= replay_valid && read_candidate && !r_go;
    end
  end

  always_ff @(posedge clk) begin
    m_replay      <= r_replay;
    m_slot        <= r_replay ? replay_slot : slot_index;
    m_entry       <= high_free;
    m_held        <= r_hold;
    m_hold_entry  <= r_target;
    m_hold_victim <= r_target_victim;
    m_key         <= r_key;
    m_tag         <= r_tag;
    m_rseq        <= r_rseq;
    m_park        <= r_park;
    m_park_count  <= read_wait_begins;
  end

  // Begin allocations, a cycle late, for the reads parked on them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      begin_bind <= 1'b0;
    end else begin
      begin_bind <= ba_go;
    end
  end

  always_ff @(posedge clk) begin
    begin_entry <= low_free;
  end

  assign lp_read_respond = m_valid && !m_waits;
  assign lp_read_tag     = m_tag;
  assign lp_read_rseq    = m_rseq;
  assign lp_read_late    = m_replay;
  assign read_in_flight  = m_valid;

  assign outcome_valid    = m_valid;
  assign outcome_slot     = m_slot;
  assign outcome_replay   = m_replay;
  assign outcome_held     = m_waits;
  assign outcome_entry    = m_hold_entry;
  assign outcome_victim   = m_hold_victim;
  assign outcome_key      = m_key;
  assign outcome_tag      = m_tag;
  assign outcome_rseq     = m_rseq;
  assign outcome_park     = m_park;
  assign outcome_park_count = m_park_count;

  // ==========================================================================
  // Macro stage: auxiliary lane
  // ==========================================================================
  logic                 axm_valid;
  op_t                  axm_op;
  logic [IDX_W-1:0]   axm_entry;
  logic                 axm_held;
  logic [SET_W-1:0]     axm_set;
  logic [63:0]          axm_wdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axm_valid <= 1'b0;
    end else begin
      axm_valid <= rs_go || (ax_fire && ((ax_op == OP_INSTALL_READ) || (ax_op == OP_FLUSH_READ)));
    end
  end

  always_ff @(posedge clk) begin
    if (rs_go) begin
      axm_op    <= OP_BEGIN_READ;
      axm_entry <= restart_entry;
      axm_set   <= restart_key[SET_W-1:0];
    end else begin
      axm_op    <= ax_op;
      axm_entry <= (ax_op == OP_FLUSH_READ) ? low_free : ax_entry;
      axm_set   <= {ax_half, ax_word};
    end
    axm_held  <= b_hold;
    axm_wdata <= ax_wdata;
  end

  // Ways pinned in the set being read. Installs and flush reads come from the
  // request register, so its set is matched a cycle ahead.
  logic [ENTRIES-1:0]   pin_set_match;
  logic [ENTRIES-1:0]   pin_match;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pin_set_match[entry] <= (e_key[entry][SET_W-1:0] == {ax_half, ax_word});
    end
  end

  always_comb begin
    pin_match = e_pin_valid & pin_set_match;
    for (int way = 0; way < 4; way++) begin
      lp_aux_pinned[way] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        lp_aux_pinned[way] = lp_aux_pinned[way] || (pin_match[entry] && (e_pin_way[entry] == 2'(way)));
      end
    end
  end

  logic                 begin_result;
  logic                 install_result;
  logic                 flush_result;

  assign begin_result   = axm_valid && (axm_op == OP_BEGIN_READ) && !axm_held;
  assign install_result = axm_valid && (axm_op == OP_INSTALL_READ);
  assign flush_result   = axm_valid && (axm_op == OP_FLUSH_READ);

  // ==========================================================================
  // Auxiliary request register
  // ==========================================================================
  // A flush read gives the register back while no entry is free, because fills
  // that would free one need the register
  logic [ENTRIES-1:0]   lp_request;
  logic [IDX_W-1:0]   lp_pick;
  logic [IDX_W-1:0]   lp_last;
  logic                 flush_request;
  logic                 flush_yield;
  logic                 flush_turn;
  logic                 choose_flush;
  logic                 ax_load;
  logic                 lock_set;
  logic                 lock_clear;

  flush_state_t         fl_state;
  logic [SET_W-1:0]     fl_set;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lp_request[entry] = e_valid[entry] && !e_lp_busy[entry]
                        && ((e_state[entry] == S_FILL)
                            || ((e_state[entry] == S_PARK) && e_complete[entry])
                            || (e_state[entry] == S_APPLY));
    end
  end

  assign lp_pick       = after(lp_request, lp_last);
  assign flush_request = (fl_state == FL_READ) && any_free;
  assign flush_yield   = ax_valid && (ax_op == OP_FLUSH_READ) && !any_free;
  assign choose_flush  = flush_request && (flush_turn || !(|lp_request));
  assign ax_load       = !ax_valid && !lock && !init_active && ((|lp_request) || flush_request);
  assign lock_set      = ax_fire && ((ax_op == OP_INSTALL_READ) || (ax_op == OP_FLUSH_READ));
  assign lock_clear    = (ax_fire && ((ax_op == OP_INSTALL_WRITE) || (ax_op == OP_FLUSH_WRITE)))
                       || (install_result && !lp_victim_ok)
                       || (flush_result && !lp_flush_found);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ax_valid   <= 1'b0;
      lock       <= 1'b0;
      ax_wait    <= '0;
      rs_wait    <= '0;
      lp_last    <= '0;
      flush_turn <= 1'b0;
    end else begin
      if ((install_result && lp_victim_ok) || (flush_result && lp_flush_found) || ax_load) begin
        ax_valid <= 1'b1;
      end else if (ax_fire || flush_yield) begin
        ax_valid <= 1'b0;
      end
      if (lock_set) begin
        lock <= 1'b1;
      end else if (lock_clear) begin
        lock <= 1'b0;
      end
      if (ax_valid && !ax_fire && !ax_urgent) begin
        ax_wait <= ax_wait + 1'b1;
      end else if (!ax_valid || ax_fire) begin
        ax_wait <= '0;
      end
      if (rs_ready && !rs_go && !rs_priority) begin
        rs_wait <= rs_wait + 1'b1;
      end else if (!rs_ready || rs_go) begin
        rs_wait <= '0;
      end
      if (ax_load && !choose_flush) begin
        lp_last <= lp_pick;
      end
      if (ax_load && flush_request && (|lp_request)) begin
        flush_turn <= !choose_flush;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (install_result && lp_victim_ok) begin
      ax_op       <= OP_INSTALL_WRITE;
      ax_entry    <= axm_entry;
      ax_half     <= axm_set[SET_W-1];
      ax_word     <= axm_set[WORD_W-1:0];
      ax_write    <= 1'b1;
      ax_way_mask <= 4'b0001 << lp_victim_way;
      ax_wdata    <= axm_wdata;
    end else if (flush_result && lp_flush_found) begin
      ax_op       <= OP_FLUSH_WRITE;
      ax_entry    <= axm_entry;
      ax_half     <= axm_set[SET_W-1];
      ax_word     <= axm_set[WORD_W-1:0];
      ax_write    <= 1'b1;
      ax_way_mask <= 4'b0001 << lp_flush_way;
      ax_wdata    <= lp_word(1'b0, lp_flush_ptr, lp_flush_tag);
    end else if (ax_load && choose_flush) begin
      ax_op       <= OP_FLUSH_READ;
      ax_entry    <= '0;
      ax_half     <= fl_set[SET_W-1];
      ax_word     <= fl_set[WORD_W-1:0];
      ax_write    <= 1'b0;
      ax_way_mask <= 4'b0000;
      ax_wdata    <= '0;
    end else if (ax_load) begin
      ax_op       <= e_pin_valid[lp_pick] ? OP_APPLY_WRITE : OP_INSTALL_READ;
      ax_entry    <= lp_pick;
      ax_half     <= e_key[lp_pick][SET_W-1];
      ax_word     <= e_key[lp_pick][WORD_W-1:0];
      ax_write    <= e_pin_valid[lp_pick];
      ax_way_mask <= 4'b0001 << e_pin_way[lp_pick];
      ax_wdata    <= lp_word(e_kind[lp_pick] == KIND_REMAP,
                             (e_kind[lp_pick] == KIND_REMAP) ? e_new[lp_pick] : e_old[lp_pick],
                             e_key[lp_pick][KEY_W-1:SET_W]);
    end
  end

  // ==========================================================================
  // Flush sweep
  // ==========================================================================
  // The flush waits for every write-back held from its start until the sweep
  // has passed the last set, not only the sweep's own, because an install
  // writes its dirty victim's way clean and the sweep never finds it. A victim
  // is marked a cycle after its install. No install result shares a cycle with
  // the flush read that ends the sweep, so none is missed.
  logic                 fl_sweeping;
  logic [ENTRIES-1:0]   flush_mark;

  assign fl_sweeping = flush_start || (fl_state == FL_READ) || (fl_state == FL_BUSY);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      flush_mark[entry] = fl_sweeping && e_valid[entry]
                        && (e_victim_valid[entry] || (e_kind[entry] == KIND_WB));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fl_state   <= FL_IDLE;
      fl_set     <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (fl_state)
        FL_IDLE: begin
          if (flush_start) begin
            fl_state <= FL_READ;
            fl_set   <= '0;
          end
        end
        FL_READ: begin
          if (ax_load && choose_flush) begin
            fl_state <= FL_BUSY;
          end
        end
        FL_BUSY: begin
          if (flush_yield) begin
            fl_state <= FL_READ;
          end else if (flush_result) begin
            if (lp_flush_found || lp_flush_blocked) begin
              fl_state <= FL_READ;
            end else if (fl_set == '1) begin
              fl_state <= FL_DRAIN;
            end else begin
              fl_state <= FL_READ;
              fl_set   <= fl_set + 1'b1;
            end
          end
        end
        default: begin
          if (e_flush == '0) begin
            fl_state   <= FL_IDLE;
            flush_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Restart register
  // ==========================================================================
  // A remap that cannot start gives the register back, so other lines are not
  // held up. The replay check is registered, so a remap waits one cycle after
  // its load before it starts or gives the register back.
  logic [ENTRIES-1:0]   restart_candidates;
  logic [IDX_W-1:0]   restart_pick;
  logic                 restart_load;
  logic                 restart_drop;

  assign restart_candidates = e_valid & e_waiting & e_restart;
  assign restart_pick       = after(restart_candidates, restart_entry);
  assign restart_load       = !restart_valid && (|restart_candidates) && !init_active;
  assign restart_drop       = restart_valid && restart_settled && !rs_ready && !init_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart_valid   <= 1'b0;
      restart_settled <= 1'b0;
      restart_entry   <= '0;
    end else begin
      restart_settled <= restart_valid && !rs_go && !restart_drop;
      if (restart_load) begin
        restart_entry <= restart_pick;
      end
      if (restart_load) begin
        restart_valid <= 1'b1;
      end else if (rs_go || restart_drop) begin
        restart_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart_load) begin
      restart_key   <= e_key[restart_pick];
    end
  end

  // ==========================================================================
  // Response requests
  // ==========================================================================
  logic [ENTRIES-1:0]   walk_request;
  logic [ENTRIES-1:0]   fill_request;
  logic [ENTRIES-1:0]   write_request;
  logic [IDX_W-1:0]   walk_pick;
  logic [IDX_W-1:0]   fill_pick;
  logic [IDX_W-1:0]   write_pick;
  logic [IDX_W-1:0]   walk_last;
  logic [IDX_W-1:0]   fill_last;
  logic [IDX_W-1:0]   write_last;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      walk_request[entry]  = e_valid[entry] && ((e_state[entry] == S_WALK1) || (e_state[entry] == S_WALK2)
                                                || (e_state[entry] == S_WBWRITE));
      fill_request[entry]  = e_valid[entry] && (e_state[entry] == S_SENDRD);
      write_request[entry] = e_valid[entry] && (e_state[entry] == S_SENDWR);
    end
  end

  assign walk_pick  = after(walk_request, walk_last);
  assign fill_pick  = after(fill_request, fill_last);
  assign write_pick = after(write_request, write_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_last  <= '0;
      fill_last  <= '0;
      write_last <= '0;
    end else begin
      if (walk_grant) begin
        walk_last <= walk_pick;
      end
      if (fill_grant) begin
        fill_last <= fill_pick;
      end
      if (write_grant) begin
        write_last <= write_pick;
      end
    end
  end

  assign walk_valid  = |walk_request;
  assign walk_entry  = ENTRY_W'(walk_pick);
  assign walk_level2 = (e_state[walk_pick] != S_WALK1);
  assign walk_write  = (e_state[walk_pick] == S_WBWRITE);
  assign walk_key    = e_key[walk_pick];
  assign walk_base   = (e_kind[walk_pick] == KIND_WB) ? e_new[walk_pick] : e_old[walk_pick];
  assign walk_wdata  = e_old[walk_pick];

  assign fill_valid    = |fill_request;
  assign fill_ptr      = e_old[fill_pick];
  assign fill_tag      = e_tag[fill_pick];
  assign fill_rseq     = e_order[fill_pick];
  assign fill_unmapped = (e_old[fill_pick] == '0);

  assign write_valid      = |write_request;
  assign write_ptr        = e_new[write_pick];
  assign write_tag        = e_tag[write_pick];
  assign write_dup        = e_dup[write_pick];
  assign write_entry      = ENTRY_W'(write_pick);
  assign refcnt_inc_valid = (e_new[write_pick] != e_old[write_pick]);
  assign refcnt_inc_ptr   = e_new[write_pick];
  assign refcnt_dec_valid = (e_new[write_pick] != e_old[write_pick]) && (e_old[write_pick] != '0);
  assign refcnt_dec_ptr   = e_old[write_pick];
  assign refcnt_needed    = refcnt_inc_valid || refcnt_dec_valid;

  // Remap completes find their entry by sequence number
  logic [ENTRIES-1:0]   park_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      park_match[entry] = e_valid[entry] && (e_kind[entry] == KIND_REMAP) && !e_complete[entry]
                        && (e_order[entry] == complete_seq);
    end
  end

  assign complete_take = complete_valid && (|park_match);

  // ==========================================================================
  // Entry events
  // ==========================================================================
  logic [IDX_W-1:0]     walkword_index;
  logic [IDX_W-1:0]     accepted_index;
  logic [IDX_W-1:0]     compare_index;

  assign walkword_index = IDX_W'(walkword_entry);
  assign accepted_index = IDX_W'(accepted_entry);
  assign compare_index  = IDX_W'(compare_entry);

  logic [ENTRIES-1:0]   alloc_begin;
  logic [ENTRIES-1:0]   alloc_read;
  logic [ENTRIES-1:0]   alloc_flush;
  logic [ENTRIES-1:0]   restart_go;
  logic [ENTRIES-1:0]   begin_done;
  logic [ENTRIES-1:0]   install_ok;
  logic [ENTRIES-1:0]   install_fail;
  logic [ENTRIES-1:0]   write_fired;
  logic [ENTRIES-1:0]   ax_loaded;
  logic [ENTRIES-1:0]   walk_sent;
  logic [ENTRIES-1:0]   read_sent;
  logic [ENTRIES-1:0]   write_sent;
  logic [ENTRIES-1:0]   word_in;
  logic [ENTRIES-1:0]   accept_in;
  logic [ENTRIES-1:0]   compare_in;
  logic [ENTRIES-1:0]   park;
  logic [ENTRIES-1:0]   accepted;
  logic [ENTRIES-1:0]   matched;
  logic [ENTRIES-1:0]   mismatched;
  logic [ENTRIES-1:0]   finish;
  logic [ENTRIES-1:0]   writeback_done;
  logic [ENTRIES-1:0]   handover;
  logic [ENTRIES-1:0]   complete;
  logic [ENTRIES-1:0]   wake;
  logic [ENTRIES-1:0]   set_succ_primary;
  logic [ENTRIES-1:0]   set_succ_victim;
  logic [ENTRIES-1:0]   reserve_set;
  logic [ENTRIES-1:0]   reserve_clear;

  assign alloc_begin  = ba_go ? onehot(low_free) : '0;
  assign restart_go   = rs_go ? onehot(restart_entry) : '0;
  assign alloc_read   = m_allocates ? onehot(m_entry) : '0;
  assign alloc_flush  = (flush_result && lp_flush_found) ? onehot(axm_entry) : '0;
  assign begin_done   = begin_result ? onehot(axm_entry) : '0;
  assign install_ok   = (install_result && lp_victim_ok) ? onehot(axm_entry) : '0;
  assign install_fail = (install_result && !lp_victim_ok) ? onehot(axm_entry) : '0;
  assign write_fired  = (ax_fire && ((ax_op == OP_INSTALL_WRITE) || (ax_op == OP_APPLY_WRITE)))
                      ? onehot(ax_entry) : '0;
  assign ax_loaded    = (ax_load && !choose_flush) ? onehot(lp_pick) : '0;
  assign walk_sent    = walk_grant ? onehot(walk_pick) : '0;
  assign read_sent    = fill_grant ? onehot(fill_pick) : '0;
  assign write_sent   = write_grant ? onehot(write_pick) : '0;
  assign word_in      = walkword_valid ? onehot(walkword_index) : '0;
  assign accept_in    = accepted_valid ? onehot(accepted_index) : '0;
  assign compare_in   = compare_valid ? onehot(compare_index) : '0;
  assign park         = complete_take ? onehot(lowest(park_match)) : '0;
  assign reserve_set  = (r_go ? onehot(high_free) : '0)
                      | ((ax_fire && (ax_op == OP_FLUSH_READ)) ? onehot(low_free) : '0);
  assign reserve_clear = (m_valid ? onehot(m_entry) : '0) | (flush_result ? onehot(axm_entry) : '0);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      accepted[entry]       = accept_in[entry] && (e_state[entry] == S_WACC);
      matched[entry]        = compare_in[entry] && (e_state[entry] == S_WCMP) && compare_match;
      mismatched[entry]     = compare_in[entry] && (e_state[entry] == S_WCMP) && !compare_match;
      writeback_done[entry] = walk_sent[entry] && (e_state[entry] == S_WBWRITE);
    end
  end

  assign finish          = read_sent | accepted | matched;
  assign handover        = finish & e_victim_valid;
  assign complete        = (finish & ~e_victim_valid) | writeback_done;
  assign release_primary = handover;
  assign release_all     = complete;

  // Releases are also seen a cycle late, for entries that started waiting on a
  // target in the cycle it released
  logic [ENTRIES-1:0]   released_all;
  logic [ENTRIES-1:0]   released_primary;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_primary_q <= '0;
      release_all_q     <= '0;
    end else begin
      release_primary_q <= release_primary;
      release_all_q     <= release_all;
    end
  end

  assign released_all     = release_all | release_all_q;
  assign released_primary = release_primary | release_primary_q;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      wake[entry] = e_waiting[entry]
                  && (released_all[e_wait_on[entry]]
                      || (released_primary[e_wait_on[entry]] && !e_wait_victim[entry]));
    end
  end

  assign set_succ_primary = (b_go && b_hold && !b_target_victim) ? b_target_vector : '0;
  assign set_succ_victim  = (b_go && b_hold && b_target_victim) ? b_target_vector : '0;

  // ==========================================================================
  // Entry control state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e_valid        <= '0;
      e_reserved     <= '0;
      e_waiting      <= '0;
      e_restart      <= '0;
      e_wait_victim  <= '0;
      e_succ_primary <= '0;
      e_succ_victim  <= '0;
      e_pin_valid    <= '0;
      e_complete     <= '0;
      e_dup          <= '0;
      e_victim_valid <= '0;
      e_flush        <= '0;
      e_lp_busy      <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        e_kind[entry]    <= KIND_READ;
        e_state[entry]   <= S_WAIT;
        e_wait_on[entry] <= '0;
        e_pin_way[entry] <= '0;
      end
    end else begin
      e_reserved <= (e_reserved & ~reserve_clear) | reserve_set;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (alloc_begin[entry] || alloc_read[entry] || alloc_flush[entry]) begin
          e_valid[entry]        <= 1'b1;
          e_waiting[entry]      <= alloc_begin[entry];
          e_restart[entry]      <= alloc_begin[entry] && !b_hold;
          e_wait_on[entry]      <= b_target;
          e_wait_victim[entry]  <= b_target_victim;
          e_succ_primary[entry] <= set_succ_primary[entry];
          e_succ_victim[entry]  <= 1'b0;
          e_pin_valid[entry]    <= 1'b0;
          e_complete[entry]     <= 1'b0;
          e_dup[entry]          <= 1'b0;
          e_victim_valid[entry] <= 1'b0;
          e_flush[entry]        <= alloc_flush[entry];
          e_lp_busy[entry]      <= 1'b0;
          if (alloc_begin[entry]) begin
            e_kind[entry]  <= KIND_REMAP;
            e_state[entry] <= S_WAIT;
          end else if (alloc_read[entry]) begin
            e_kind[entry]  <= KIND_READ;
            e_state[entry] <= S_WALK1;
          end else begin
            e_kind[entry]  <= KIND_WB;
            e_state[entry] <= S_WALK1;
          end
        end else if (complete[entry]) begin
          e_valid[entry]        <= 1'b0;
          e_waiting[entry]      <= 1'b0;
          e_restart[entry]      <= 1'b0;
          e_succ_primary[entry] <= 1'b0;
          e_succ_victim[entry]  <= 1'b0;
          e_pin_valid[entry]    <= 1'b0;
          e_complete[entry]     <= 1'b0;
          e_victim_valid[entry] <= 1'b0;
          e_flush[entry]        <= 1'b0;
          e_lp_busy[entry]      <= 1'b0;
        end else begin
          if (flush_mark[entry]) begin
            e_flush[entry] <= 1'b1;
          end

          // Hand-over to the dirty victim's write-back
          if (handover[entry]) begin
            e_kind[entry]         <= KIND_WB;
            e_state[entry]        <= S_WALK1;
            e_victim_valid[entry] <= 1'b0;
            e_pin_valid[entry]    <= 1'b0;
            e_complete[entry]     <= 1'b0;
            e_succ_primary[entry] <= e_succ_victim[entry] || set_succ_victim[entry];
            e_succ_victim[entry]  <= 1'b0;
          end else begin
            e_succ_primary[entry] <= e_succ_primary[entry] || set_succ_primary[entry];
            e_succ_victim[entry]  <= e_succ_victim[entry] || set_succ_victim[entry];
          end

          // Waiting remaps
          if (restart_load && (restart_pick == IDX_W'(entry))) begin
            e_restart[entry] <= 1'b0;
          end else if (wake[entry] || (restart_drop && (restart_entry == IDX_W'(entry)))) begin
            e_restart[entry] <= 1'b1;
          end
          if (restart_go[entry]) begin
            e_waiting[entry]     <= b_hold;
            e_restart[entry]     <= 1'b0;
            e_wait_on[entry]     <= b_target;
            e_wait_victim[entry] <= b_target_victim;
            e_state[entry]       <= b_hold ? S_WAIT : S_LOOKUP;
          end

          // LP lookup of a remap
          if (begin_done[entry]) begin
            if (lp_aux_hit) begin
              e_pin_valid[entry] <= 1'b1;
              e_pin_way[entry]   <= lp_aux_hit_way;
              e_state[entry]     <= S_PARK;
            end else begin
              e_state[entry]     <= S_WALK1;
            end
          end

          // Table walk
          if (walk_sent[entry]) begin
            if (e_state[entry] == S_WALK1) begin
              e_state[entry] <= S_WALK1W;
            end else if (e_state[entry] == S_WALK2) begin
              e_state[entry] <= S_WALK2W;
            end
          end
          if (word_in[entry]) begin
            if (e_state[entry] == S_WALK1W) begin
              if (e_kind[entry] == KIND_WB) begin
                e_state[entry] <= S_WBWRITE;
              end else if (walkword_word != '0) begin
                e_state[entry] <= S_WALK2;
              end else if (e_kind[entry] == KIND_READ) begin
                e_state[entry] <= S_FILL;
              end else begin
                e_state[entry] <= S_PARK;
              end
            end else if (e_state[entry] == S_WALK2W) begin
              e_state[entry] <= (e_kind[entry] == KIND_READ) ? S_FILL : S_PARK;
            end
          end

          // LP install and apply
          if (ax_loaded[entry]) begin
            e_lp_busy[entry] <= 1'b1;
          end
          if (install_ok[entry]) begin
            e_pin_valid[entry]    <= 1'b1;
            e_pin_way[entry]      <= lp_victim_way;
            e_victim_valid[entry] <= lp_victim_dirty;
          end
          if (install_fail[entry]) begin
            e_lp_busy[entry] <= 1'b0;
          end
          if (write_fired[entry]) begin
            e_lp_busy[entry] <= 1'b0;
            e_state[entry]   <= (e_kind[entry] == KIND_READ) ? S_SENDRD : S_SENDWR;
          end

          // Translated write and its results
          if (write_sent[entry]) begin
            e_state[entry] <= e_dup[entry] ? S_WCMP : S_WACC;
          end
          if (mismatched[entry]) begin
            e_dup[entry]   <= 1'b0;
            e_state[entry] <= S_APPLY;
          end
          if (park[entry]) begin
            e_complete[entry] <= 1'b1;
            e_dup[entry]      <= complete_dup;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Entry payload, clock gated per entry and field group
  // ==========================================================================
  // The level-1 word is kept in the old pointer of a read or remap and in the
  // new pointer of a write-back, which do not need those fields during the walk
  logic [PTR_W-1:0]     aux_ptr;
  logic [ENTRIES-1:0]   line_load;
  logic [ENTRIES-1:0]   old_load;
  logic [ENTRIES-1:0]   new_load;
  logic [ENTRIES-1:0]   line_clock;
  logic [ENTRIES-1:0]   old_clock;
  logic [ENTRIES-1:0]   new_clock;
  logic [ENTRIES-1:0]   victim_clock;

  assign aux_ptr = flush_result ? lp_flush_ptr : lp_aux_hit_ptr;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic walk_word;
      walk_word         = word_in[entry]
                        && ((e_state[entry] == S_WALK1W) || (e_state[entry] == S_WALK2W));
      line_load[entry]  = alloc_begin[entry] || alloc_read[entry] || alloc_flush[entry] || handover[entry];
      old_load[entry]   = alloc_flush[entry] || handover[entry] || (begin_done[entry] && lp_aux_hit)
                        || mismatched[entry] || (walk_word && (e_kind[entry] != KIND_WB));
      new_load[entry]   = park[entry] || mismatched[entry] || (walk_word && (e_kind[entry] == KIND_WB));
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic [KEY_W-1:0]     key;
    logic [TAG_W-1:0]     tag;
    logic [SEQ_W-1:0]     order;
    logic [PTR_W-1:0]     old_ptr;
    logic [PTR_W-1:0]     new_ptr;
    logic [LP_TAG_W-1:0]  victim_tag;
    logic [PTR_W-1:0]     victim_ptr;

    dtc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_load[entry]),
      .test_enable (scan_en),
      .gclk        (line_clock[entry])
    );

    dtc_clock_gate u_old_gate (
      .clk         (clk),
      .enable      (old_load[entry]),
      .test_enable (scan_en),
      .gclk        (old_clock[entry])
    );

    dtc_clock_gate u_new_gate (
      .clk         (clk),
      .enable      (new_load[entry]),
      .test_enable (scan_en),
      .gclk        (new_clock[entry])
    );

    dtc_clock_gate u_victim_gate (
      .clk         (clk),
      .enable      (install_ok[entry]),
      .test_enable (scan_en),
      .gclk        (victim_clock[entry])
    );

    // Line key and requester
    always_ff @(posedge line_clock[entry]) begin
      if (alloc_begin[entry]) begin
        key <= begin_key;
      end else if (alloc_read[entry]) begin
        key <= m_key;
      end else if (alloc_flush[entry]) begin
        key <= {lp_flush_tag, axm_set};
      end else begin
        key <= {victim_tag, key[SET_W-1:0]};
      end
      tag   <= alloc_begin[entry] ? begin_tag : m_tag;
      order <= alloc_begin[entry] ? begin_seq : m_rseq;
    end

    // Old pointer, the pointer to write back, or the level-1 word
    always_ff @(posedge old_clock[entry]) begin
      if (alloc_flush[entry] || begin_done[entry]) begin
        old_ptr <= aux_ptr;
      end else if (handover[entry]) begin
        old_ptr <= victim_ptr;
      end else if (mismatched[entry]) begin
        old_ptr <= new_ptr;
      end else begin
        old_ptr <= walkword_word;
      end
    end

    // New pointer, or the level-1 word of a write-back
    always_ff @(posedge new_clock[entry]) begin
      if (park[entry]) begin
        new_ptr <= complete_ptr;
      end else if (mismatched[entry]) begin
        new_ptr <= compare_ptr;
      end else begin
        new_ptr <= walkword_word;
      end
    end

    // Dirty victim
    always_ff @(posedge victim_clock[entry]) begin
      victim_tag <= lp_victim_tag;
      victim_ptr <= lp_victim_ptr;
    end

    assign e_key[entry]        = key;
    assign e_tag[entry]        = tag;
    assign e_order[entry]      = order;
    assign e_old[entry]        = old_ptr;
    assign e_new[entry]        = new_ptr;
    assign e_victim_tag[entry] = victim_tag;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [ENTRIES-1:0]   remap_vector;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      remap_vector[entry] = (e_kind[entry] == KIND_REMAP);
    end
  end

  // Checks start with the first reset. From a random start state the
  // registered reset reads high until the first edge. Only the checks
  // read this flag, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      // No two valid non-waiting entries share a key
      for (int first = 0; first < ENTRIES; first++) begin
        for (int second = first + 1; second < ENTRIES; second++) begin
          assert (!(e_valid[first] && !e_waiting[first] && e_valid[second] && !e_waiting[second]
                    && (e_key[first] == e_key[second])))
            else $error("entries %0d and %0d share a key", first, second);
        end
      end

      // An install never finds its own line already in the set
      assert (!(install_result && lp_aux_hit))
        else $error("install of a line already present in its set");

      // A fresh read issues in its arrival cycle unless ordering or resources stop it
      assert (!(read_fresh && !r_replay && !init_active && !steal && !order_block && two_free
                && read_space && slot_available && !r_go))
        else $error("read not issued in its arrival cycle");

      // A replay follows every older remap of its line and precedes the start of every younger one
      assert (!(r_go && r_replay && (|(e_valid & ~e_waiting & key_match_r & remap_vector))))
        else $error("replayed read met a started remap of its line");

      assert (!(r_go && !r_replay && ba_go && (read_wait_begins == PARK_W'(1)) && (begin_key != r_key)))
        else $error("read named a begin of another line as its last");

      assert (!(ba_go && r_go && (low_free == high_free)))
        else $error("begin and read given one entry");
      assert (!(ba_go && ax_fire && (ax_op == OP_FLUSH_READ)))
        else $error("begin and flush given one entry");
      assert (!(b_go && (|match_b) && !follow_b && !(|tail_b)))
        else $error("remap begin found its line without a last entry");
      assert (!(r_go && !r_replay && (|match_r) && !(|tail_r)))
        else $error("read found its line without a last entry");
      assert (!(walkword_valid && (e_state[walkword_index] != S_WALK1W)
                && (e_state[walkword_index] != S_WALK2W)))
        else $error("walk word for entry %0d not waiting for one", walkword_entry);
      assert (!(accepted_valid && (e_state[accepted_index] != S_WACC)
                && (e_state[accepted_index] != S_WCMP)))
        else $error("write accepted for entry %0d not waiting for it", accepted_entry);
      assert (!(compare_valid && (e_state[compare_index] != S_WCMP)))
        else $error("compare result for entry %0d not waiting for it", compare_entry);
    end
  end

endmodule
