// ============================================================================
// dtc_slice.sv  One slice: LP and FP caches with miss-status file
// ============================================================================
module dtc_slice
  import dtc_pkg::*;
#(
  parameter int MSHR_ENTRIES = dtc_pkg::MSHR_ENTRIES
) (
  input  logic                clk,
  input  logic                rst_n,

  // Scan
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // Read lookup
  input  logic                rq_lookup_valid,
  input  logic [KEY_W-1:0]    rq_lookup_key,
  input  logic [TAG_W-1:0]    rq_lookup_tag,
  input  logic [RSEQ_W-1:0]   rq_lookup_rseq,
  input  logic [AHEAD_W-1:0]  rq_lookup_ahead,
  output logic                rs_lookup_credit,

  // Remap begin
  input  logic                rq_begin_valid,
  input  logic [KEY_W-1:0]    rq_begin_key,
  input  logic [TAG_W-1:0]    rq_begin_tag,
  input  logic [SEQ_W-1:0]    rq_begin_seq,
  output logic                rs_begin_credit,

  // Remap complete
  input  logic                rq_complete_valid,
  input  logic [SEQ_W-1:0]    rq_complete_seq,
  input  logic [PTR_W-1:0]    rq_complete_ptr,
  input  logic                rq_complete_dup,
  output logic                rs_complete_credit,

  // FP lookup
  input  logic                rq_fplookup_valid,
  input  logic [SET_W-1:0]    rq_fplookup_set,
  input  logic [PFP_W-1:0]    rq_fplookup_pfp,
  input  logic [SEQ_W-1:0]    rq_fplookup_seq,
  output logic                rs_fplookup_credit,

  // FP insert
  input  logic                rq_fpinsert_valid,
  input  logic [SET_W-1:0]    rq_fpinsert_set,
  input  logic [PFP_W-1:0]    rq_fpinsert_pfp,
  input  logic [PTR_W-1:0]    rq_fpinsert_ptr,
  output logic                rs_fpinsert_credit,

  // Walk word, write accepted, compare result, command
  input  logic                rq_walkword_valid,
  input  logic [ENTRY_W-1:0]  rq_walkword_entry,
  input  logic [PTR_W-1:0]    rq_walkword_word,
  input  logic                rq_accepted_valid,
  input  logic [ENTRY_W-1:0]  rq_accepted_entry,
  input  logic                rq_compare_valid,
  input  logic [ENTRY_W-1:0]  rq_compare_entry,
  input  logic                rq_compare_match,
  input  logic [PTR_W-1:0]    rq_compare_ptr,
  input  logic                rq_command_valid,
  input  logic [1:0]          rq_command_op,

  // Translated read
  output logic                rs_read_valid,
  output logic [PTR_W-1:0]    rs_read_ptr,
  output logic [TAG_W-1:0]    rs_read_tag,
  output logic                rs_read_unmapped,
  output logic [RSEQ_W-1:0]   rs_read_rseq,
  output logic                rs_read_late,
  input  logic                rq_read_credit,
  input  logic                rq_read_late_credit,

  // Translated write
  output logic                rs_write_valid,
  output logic [PTR_W-1:0]    rs_write_ptr,
  output logic [TAG_W-1:0]    rs_write_tag,
  output logic                rs_write_dup,
  output logic [ENTRY_W-1:0]  rs_write_entry,
  input  logic                rq_write_credit,

  // Reference-count update
  output logic                rs_refcnt_valid,
  output logic                rs_refcnt_inc_valid,
  output logic [PTR_W-1:0]    rs_refcnt_inc_ptr,
  output logic                rs_refcnt_dec_valid,
  output logic [PTR_W-1:0]    rs_refcnt_dec_ptr,
  input  logic                rq_refcnt_credit,

  // FP result
  output logic                rs_fpresult_valid,
  output logic [SEQ_W-1:0]    rs_fpresult_seq,
  output logic                rs_fpresult_hit,
  output logic [PTR_W-1:0]    rs_fpresult_ptr,
  input  logic                rq_fpresult_credit,

  // Walk request
  output logic                rs_walk_valid,
  output logic [ENTRY_W-1:0]  rs_walk_entry,
  output logic                rs_walk_level2,
  output logic                rs_walk_write,
  output logic [KEY_W-1:0]    rs_walk_key,
  output logic [PTR_W-1:0]    rs_walk_base,
  output logic [PTR_W-1:0]    rs_walk_wdata,
  input  logic                rq_walk_credit,

  // Command done and initialization status
  output logic                rs_done,
  output logic                rs_ready
);

  localparam int SLOT_W = $clog2(HELD_SLOTS);

  // ==========================================================================
  // Reset and initialization sweep
  // ==========================================================================
  logic                 reset_n;
  logic                 init_active;
  logic [WORD_W-1:0]    init_word;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_word   <= '0;
      rs_ready    <= 1'b0;
    end else begin
      if (init_active) begin
        init_word <= init_word + 1'b1;
        if (init_word == '1) begin
          init_active <= 1'b0;
        end
      end
      rs_ready <= !init_active;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Request registers and queues
  // ==========================================================================
  logic                 read_valid;
  logic                 read_fresh;
  logic [KEY_W-1:0]     read_key;
  logic [TAG_W-1:0]     read_tag;
  logic [RSEQ_W-1:0]    read_rseq;
  logic [PARK_W-1:0]    read_wait_begins;
  logic                 read_turn;
  logic                 read_next;
  logic                 read_take;
  logic                 read_allocated;
  logic                 begin_turn;
  logic [KEY_W-1:0]     begin_key;
  logic [TAG_W-1:0]     begin_tag;
  logic [SEQ_W-1:0]     begin_seq;
  logic                 begin_take;
  logic                 complete_valid;
  logic [SEQ_W-1:0]     complete_seq;
  logic [PTR_W-1:0]     complete_ptr;
  logic                 complete_dup;
  logic                 complete_take;
  logic                 fplookup_valid;
  logic [SET_W-1:0]     fplookup_set;
  logic [PFP_W-1:0]     fplookup_pfp;
  logic [SEQ_W-1:0]     fplookup_seq;
  logic                 fplookup_take;
  logic                 fpinsert_valid;
  logic [SET_W-1:0]     fpinsert_set;
  logic [PFP_W-1:0]     fpinsert_pfp;
  logic [PTR_W-1:0]     fpinsert_ptr;
  logic [$clog2(FPINSERT_CREDITS+2)-1:0] fpinsert_pending;
  logic                 fpinsert_take;
  logic                 walkword_valid;
  logic [ENTRY_W-1:0]   walkword_entry;
  logic [PTR_W-1:0]     walkword_word;
  logic                 accepted_valid;
  logic [ENTRY_W-1:0]   accepted_entry;
  logic                 compare_valid;
  logic [ENTRY_W-1:0]   compare_entry;
  logic                 compare_match;
  logic [PTR_W-1:0]     compare_ptr;
  logic                 flush_start;
  logic                 invalidate_start;

  dtc_slice_ingress u_ingress (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .rq_lookup_valid    (rq_lookup_valid),
    .rq_lookup_key      (rq_lookup_key),
    .rq_lookup_tag      (rq_lookup_tag),
    .rq_lookup_rseq     (rq_lookup_rseq),
    .rq_lookup_ahead    (rq_lookup_ahead),
    .rs_lookup_credit   (rs_lookup_credit),
    .rq_begin_valid     (rq_begin_valid),
    .rq_begin_key       (rq_begin_key),
    .rq_begin_tag       (rq_begin_tag),
    .rq_begin_seq       (rq_begin_seq),
    .rs_begin_credit    (rs_begin_credit),
    .rq_complete_valid  (rq_complete_valid),
    .rq_complete_seq    (rq_complete_seq),
    .rq_complete_ptr    (rq_complete_ptr),
    .rq_complete_dup    (rq_complete_dup),
    .rs_complete_credit (rs_complete_credit),
    .rq_fplookup_valid  (rq_fplookup_valid),
    .rq_fplookup_set    (rq_fplookup_set),
    .rq_fplookup_pfp    (rq_fplookup_pfp),
    .rq_fplookup_seq    (rq_fplookup_seq),
    .rs_fplookup_credit (rs_fplookup_credit),
    .rq_fpinsert_valid  (rq_fpinsert_valid),
    .rq_fpinsert_set    (rq_fpinsert_set),
    .rq_fpinsert_pfp    (rq_fpinsert_pfp),
    .rq_fpinsert_ptr    (rq_fpinsert_ptr),
    .rs_fpinsert_credit (rs_fpinsert_credit),
    .rq_walkword_valid  (rq_walkword_valid),
    .rq_walkword_entry  (rq_walkword_entry),
    .rq_walkword_word   (rq_walkword_word),
    .rq_accepted_valid  (rq_accepted_valid),
    .rq_accepted_entry  (rq_accepted_entry),
    .rq_compare_valid   (rq_compare_valid),
    .rq_compare_entry   (rq_compare_entry),
    .rq_compare_match   (rq_compare_match),
    .rq_compare_ptr     (rq_compare_ptr),
    .rq_command_valid   (rq_command_valid),
    .rq_command_op      (rq_command_op),
    .read_valid         (read_valid),
    .read_fresh         (read_fresh),
    .read_turn          (read_turn),
    .read_next          (read_next),
    .read_key           (read_key),
    .read_tag           (read_tag),
    .read_rseq          (read_rseq),
    .read_wait_begins   (read_wait_begins),
    .read_take          (read_take),
    .read_allocated     (read_allocated),
    .begin_turn         (begin_turn),
    .begin_key          (begin_key),
    .begin_tag          (begin_tag),
    .begin_seq          (begin_seq),
    .begin_take         (begin_take),
    .complete_valid     (complete_valid),
    .complete_seq       (complete_seq),
    .complete_ptr       (complete_ptr),
    .complete_dup       (complete_dup),
    .complete_take      (complete_take),
    .fplookup_valid     (fplookup_valid),
    .fplookup_set       (fplookup_set),
    .fplookup_pfp       (fplookup_pfp),
    .fplookup_seq       (fplookup_seq),
    .fplookup_take      (fplookup_take),
    .fpinsert_valid     (fpinsert_valid),
    .fpinsert_set       (fpinsert_set),
    .fpinsert_pfp       (fpinsert_pfp),
    .fpinsert_ptr       (fpinsert_ptr),
    .fpinsert_pending   (fpinsert_pending),
    .fpinsert_take      (fpinsert_take),
    .walkword_valid     (walkword_valid),
    .walkword_entry     (walkword_entry),
    .walkword_word      (walkword_word),
    .accepted_valid     (accepted_valid),
    .accepted_entry     (accepted_entry),
    .compare_valid      (compare_valid),
    .compare_entry      (compare_entry),
    .compare_match      (compare_match),
    .compare_ptr        (compare_ptr),
    .flush_start        (flush_start),
    .invalidate_start   (invalidate_start)
  );

  // ==========================================================================
  // Victim choice source
  // ==========================================================================
  logic [2:0]           random;

  dtc_lfsr u_lfsr (
    .clk     (clk),
    .reset_n (reset_n),
    .random  (random)
  );

  // ==========================================================================
  // Held reads
  // ==========================================================================
  logic                     slot_available;
  logic [SLOT_W-1:0]        slot_index;
  logic                     slot_reserve;
  logic                     outcome_valid;
  logic [SLOT_W-1:0]        outcome_slot;
  logic                     outcome_replay;
  logic                     outcome_held;
  logic [$clog2(MSHR_ENTRIES)-1:0] outcome_entry;
  logic                     outcome_victim;
  logic [KEY_W-1:0]         outcome_key;
  logic [TAG_W-1:0]         outcome_tag;
  logic [RSEQ_W-1:0]        outcome_rseq;
  logic                     outcome_park;
  logic [PARK_W-1:0]        outcome_park_count;
  logic                     begin_bind;
  logic [$clog2(MSHR_ENTRIES)-1:0] begin_entry;
  logic [MSHR_ENTRIES-1:0]  release_primary;
  logic [MSHR_ENTRIES-1:0]  release_all;
  logic                     replay_valid;
  logic [SLOT_W-1:0]        replay_slot;
  logic [KEY_W-1:0]         replay_key;
  logic [TAG_W-1:0]         replay_tag;
  logic [RSEQ_W-1:0]        replay_rseq;
  logic                     replay_take;
  logic                     replay_line_clear;
  logic                     restart_valid;
  logic [KEY_W-1:0]         restart_key;

  dtc_held_reads #(
    .ENTRIES (MSHR_ENTRIES),
    .SLOTS   (HELD_SLOTS)
  ) u_held (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .slot_available   (slot_available),
    .slot_index       (slot_index),
    .reserve          (slot_reserve),
    .outcome_valid    (outcome_valid),
    .outcome_slot     (outcome_slot),
    .outcome_replay   (outcome_replay),
    .outcome_held     (outcome_held),
    .outcome_entry    (outcome_entry),
    .outcome_victim   (outcome_victim),
    .outcome_key      (outcome_key),
    .outcome_tag      (outcome_tag),
    .outcome_rseq     (outcome_rseq),
    .outcome_park     (outcome_park),
    .outcome_park_count (outcome_park_count),
    .begin_bind       (begin_bind),
    .begin_entry      (begin_entry),
    .release_primary  (release_primary),
    .release_all      (release_all),
    .replay_valid     (replay_valid),
    .replay_slot      (replay_slot),
    .replay_key       (replay_key),
    .replay_tag       (replay_tag),
    .replay_rseq       (replay_rseq),
    .replay_take       (replay_take),
    .restart_valid     (restart_valid),
    .restart_key       (restart_key),
    .replay_line_clear (replay_line_clear)
  );

  // ==========================================================================
  // Miss-status file and LP access control
  // ==========================================================================
  logic                 lp_read_fire;
  logic                 lp_read_half;
  logic [WORD_W-1:0]    lp_read_word;
  logic [LP_TAG_W-1:0]  lp_read_lp_tag;
  logic                 lp_read_respond;
  logic [TAG_W-1:0]     lp_read_tag;
  logic [RSEQ_W-1:0]    lp_read_rseq;
  logic                 lp_read_hit;
  logic                 lp_aux_fire;
  logic                 lp_aux_half;
  logic [WORD_W-1:0]    lp_aux_word;
  logic                 lp_aux_write;
  logic [3:0]           lp_aux_way_mask;
  logic [63:0]          lp_aux_wdata;
  logic [LP_TAG_W-1:0]  lp_aux_lp_tag;
  logic [3:0]           lp_aux_pinned;
  logic                 lp_aux_hit;
  logic [1:0]           lp_aux_hit_way;
  logic [PTR_W-1:0]     lp_aux_hit_ptr;
  logic                 lp_victim_ok;
  logic [1:0]           lp_victim_way;
  logic                 lp_victim_dirty;
  logic [LP_TAG_W-1:0]  lp_victim_tag;
  logic [PTR_W-1:0]     lp_victim_ptr;
  logic                 lp_flush_found;
  logic [1:0]           lp_flush_way;
  logic [LP_TAG_W-1:0]  lp_flush_tag;
  logic [PTR_W-1:0]     lp_flush_ptr;
  logic                 lp_flush_blocked;
  logic                 flush_done;
  logic                 read_space;
  logic                 late_space;
  logic                 read_in_flight;
  logic                 lp_read_late;
  logic                 fill_valid;
  logic [PTR_W-1:0]     fill_ptr;
  logic [TAG_W-1:0]     fill_tag;
  logic [RSEQ_W-1:0]    fill_rseq;
  logic                 fill_unmapped;
  logic                 fill_grant;
  logic                 write_valid;
  logic [PTR_W-1:0]     write_ptr;
  logic [TAG_W-1:0]     write_tag;
  logic                 write_dup;
  logic [ENTRY_W-1:0]   write_entry;
  logic                 refcnt_needed;
  logic                 refcnt_inc_valid;
  logic [PTR_W-1:0]     refcnt_inc_ptr;
  logic                 refcnt_dec_valid;
  logic [PTR_W-1:0]     refcnt_dec_ptr;
  logic                 write_grant;
  logic                 walk_valid;
  logic [ENTRY_W-1:0]   walk_entry;
  logic                 walk_level2;
  logic                 walk_write;
  logic [KEY_W-1:0]     walk_key;
  logic [PTR_W-1:0]     walk_base;
  logic [PTR_W-1:0]     walk_wdata;
  logic                 walk_grant;

  dtc_mshr #(
    .ENTRIES (MSHR_ENTRIES)
  ) u_mshr (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .init_active       (init_active),
    .read_valid        (read_valid),
    .read_fresh        (read_fresh),
    .read_turn         (read_turn),
    .read_next         (read_next),
    .read_key          (read_key),
    .read_tag          (read_tag),
    .read_rseq         (read_rseq),
    .read_wait_begins  (read_wait_begins),
    .read_take         (read_take),
    .read_allocated    (read_allocated),
    .replay_valid      (replay_valid),
    .replay_slot       (replay_slot),
    .replay_key        (replay_key),
    .replay_tag        (replay_tag),
    .replay_rseq       (replay_rseq),
    .replay_take       (replay_take),
    .slot_available    (slot_available),
    .slot_index        (slot_index),
    .replay_line_clear (replay_line_clear),
    .restart_valid     (restart_valid),
    .restart_key       (restart_key),
    .slot_reserve      (slot_reserve),
    .outcome_valid     (outcome_valid),
    .outcome_slot      (outcome_slot),
    .outcome_replay    (outcome_replay),
    .outcome_held      (outcome_held),
    .outcome_entry     (outcome_entry),
    .outcome_victim    (outcome_victim),
    .outcome_key       (outcome_key),
    .outcome_tag       (outcome_tag),
    .outcome_rseq      (outcome_rseq),
    .outcome_park      (outcome_park),
    .outcome_park_count (outcome_park_count),
    .begin_bind        (begin_bind),
    .begin_entry       (begin_entry),
    .release_primary   (release_primary),
    .release_all       (release_all),
    .begin_turn        (begin_turn),
    .begin_key         (begin_key),
    .begin_tag         (begin_tag),
    .begin_seq         (begin_seq),
    .begin_take        (begin_take),
    .complete_valid    (complete_valid),
    .complete_seq      (complete_seq),
    .complete_ptr      (complete_ptr),
    .complete_dup      (complete_dup),
    .complete_take     (complete_take),
    .walkword_valid    (walkword_valid),
    .walkword_entry    (walkword_entry),
    .walkword_word     (walkword_word),
    .accepted_valid    (accepted_valid),
    .accepted_entry    (accepted_entry),
    .compare_valid     (compare_valid),
    .compare_entry     (compare_entry),
    .compare_match     (compare_match),
    .compare_ptr       (compare_ptr),
    .flush_start       (flush_start),
    .flush_done        (flush_done),
    .lp_read_fire      (lp_read_fire),
    .lp_read_half      (lp_read_half),
    .lp_read_word      (lp_read_word),
    .lp_read_lp_tag    (lp_read_lp_tag),
    .lp_read_respond   (lp_read_respond),
    .lp_read_tag       (lp_read_tag),
    .lp_read_rseq      (lp_read_rseq),
    .lp_read_late      (lp_read_late),
    .lp_read_hit       (lp_read_hit),
    .lp_aux_fire       (lp_aux_fire),
    .lp_aux_half       (lp_aux_half),
    .lp_aux_word       (lp_aux_word),
    .lp_aux_write      (lp_aux_write),
    .lp_aux_way_mask   (lp_aux_way_mask),
    .lp_aux_wdata      (lp_aux_wdata),
    .lp_aux_lp_tag     (lp_aux_lp_tag),
    .lp_aux_pinned     (lp_aux_pinned),
    .lp_aux_hit        (lp_aux_hit),
    .lp_aux_hit_way    (lp_aux_hit_way),
    .lp_aux_hit_ptr    (lp_aux_hit_ptr),
    .lp_victim_ok      (lp_victim_ok),
    .lp_victim_way     (lp_victim_way),
    .lp_victim_dirty   (lp_victim_dirty),
    .lp_victim_tag     (lp_victim_tag),
    .lp_victim_ptr     (lp_victim_ptr),
    .lp_flush_found    (lp_flush_found),
    .lp_flush_way      (lp_flush_way),
    .lp_flush_tag      (lp_flush_tag),
    .lp_flush_ptr      (lp_flush_ptr),
    .lp_flush_blocked  (lp_flush_blocked),
    .read_space        (read_space),
    .late_space        (late_space),
    .read_in_flight    (read_in_flight),
    .fill_valid        (fill_valid),
    .fill_ptr          (fill_ptr),
    .fill_tag          (fill_tag),
    .fill_rseq         (fill_rseq),
    .fill_unmapped     (fill_unmapped),
    .fill_grant        (fill_grant),
    .write_valid       (write_valid),
    .write_ptr         (write_ptr),
    .write_tag         (write_tag),
    .write_dup         (write_dup),
    .write_entry       (write_entry),
    .refcnt_needed     (refcnt_needed),
    .refcnt_inc_valid  (refcnt_inc_valid),
    .refcnt_inc_ptr    (refcnt_inc_ptr),
    .refcnt_dec_valid  (refcnt_dec_valid),
    .refcnt_dec_ptr    (refcnt_dec_ptr),
    .write_grant       (write_grant),
    .walk_valid        (walk_valid),
    .walk_entry        (walk_entry),
    .walk_level2       (walk_level2),
    .walk_write        (walk_write),
    .walk_key          (walk_key),
    .walk_base         (walk_base),
    .walk_wdata        (walk_wdata),
    .walk_grant        (walk_grant)
  );

  // ==========================================================================
  // LP read path
  // ==========================================================================
  logic                 result_valid;
  logic [PTR_W-1:0]     result_ptr;
  logic [TAG_W-1:0]     result_tag;
  logic [RSEQ_W-1:0]    result_rseq;
  logic                 result_unmapped;
  logic                 result_late;
  logic [7:0]           lp_ce;
  logic [7:0]           lp_we;
  logic [WORD_W-1:0]    lp_addr  [8];
  logic [63:0]          lp_wdata [8];
  logic [63:0]          lp_rdata [8];

  dtc_lp_pipe u_lp (
    .clk             (clk),
    .reset_n         (reset_n),
    .init_active     (init_active),
    .init_word       (init_word),
    .read_fire       (lp_read_fire),
    .read_half       (lp_read_half),
    .read_word       (lp_read_word),
    .read_lp_tag     (lp_read_lp_tag),
    .read_respond    (lp_read_respond),
    .read_tag        (lp_read_tag),
    .read_rseq       (lp_read_rseq),
    .read_late       (lp_read_late),
    .read_hit        (lp_read_hit),
    .result_valid    (result_valid),
    .result_ptr      (result_ptr),
    .result_tag      (result_tag),
    .result_rseq     (result_rseq),
    .result_unmapped (result_unmapped),
    .result_late     (result_late),
    .aux_fire        (lp_aux_fire),
    .aux_half        (lp_aux_half),
    .aux_word        (lp_aux_word),
    .aux_write       (lp_aux_write),
    .aux_way_mask    (lp_aux_way_mask),
    .aux_wdata       (lp_aux_wdata),
    .aux_lp_tag      (lp_aux_lp_tag),
    .aux_pinned      (lp_aux_pinned),
    .aux_random      (random[1:0]),
    .aux_hit         (lp_aux_hit),
    .aux_hit_way     (lp_aux_hit_way),
    .aux_hit_ptr     (lp_aux_hit_ptr),
    .victim_ok       (lp_victim_ok),
    .victim_way      (lp_victim_way),
    .victim_dirty    (lp_victim_dirty),
    .victim_tag      (lp_victim_tag),
    .victim_ptr      (lp_victim_ptr),
    .flush_found     (lp_flush_found),
    .flush_way       (lp_flush_way),
    .flush_tag       (lp_flush_tag),
    .flush_ptr       (lp_flush_ptr),
    .flush_blocked   (lp_flush_blocked),
    .macro_ce        (lp_ce),
    .macro_we        (lp_we),
    .macro_addr      (lp_addr),
    .macro_wdata     (lp_wdata),
    .macro_rdata     (lp_rdata)
  );

  // ==========================================================================
  // LP macros, index 2*way+half
  // ==========================================================================
  dtc_sram_128x64 u_lp_w0_h0 (
    .clk   (clk),
    .ce    (lp_ce[0]),
    .we    (lp_we[0]),
    .addr  (lp_addr[0]),
    .wdata (lp_wdata[0]),
    .rdata (lp_rdata[0])
  );

  dtc_sram_128x64 u_lp_w0_h1 (
    .clk   (clk),
    .ce    (lp_ce[1]),
    .we    (lp_we[1]),
    .addr  (lp_addr[1]),
    .wdata (lp_wdata[1]),
    .rdata (lp_rdata[1])
  );

  dtc_sram_128x64 u_lp_w1_h0 (
    .clk   (clk),
    .ce    (lp_ce[2]),
    .we    (lp_we[2]),
    .addr  (lp_addr[2]),
    .wdata (lp_wdata[2]),
    .rdata (lp_rdata[2])
  );

  dtc_sram_128x64 u_lp_w1_h1 (
    .clk   (clk),
    .ce    (lp_ce[3]),
    .we    (lp_we[3]),
    .addr  (lp_addr[3]),
    .wdata (lp_wdata[3]),
    .rdata (lp_rdata[3])
  );

  dtc_sram_128x64 u_lp_w2_h0 (
    .clk   (clk),
    .ce    (lp_ce[4]),
    .we    (lp_we[4]),
    .addr  (lp_addr[4]),
    .wdata (lp_wdata[4]),
    .rdata (lp_rdata[4])
  );

  dtc_sram_128x64 u_lp_w2_h1 (
    .clk   (clk),
    .ce    (lp_ce[5]),
    .we    (lp_we[5]),
    .addr  (lp_addr[5]),
    .wdata (lp_wdata[5]),
    .rdata (lp_rdata[5])
  );

  dtc_sram_128x64 u_lp_w3_h0 (
    .clk   (clk),
    .ce    (lp_ce[6]),
    .we    (lp_we[6]),
    .addr  (lp_addr[6]),
    .wdata (lp_wdata[6]),
    .rdata (lp_rdata[6])
  );

  dtc_sram_128x64 u_lp_w3_h1 (
    .clk   (clk),
    .ce    (lp_ce[7]),
    .we    (lp_we[7]),
    .addr  (lp_addr[7]),
    .wdata (lp_wdata[7]),
    .rdata (lp_rdata[7])
  );

  // ==========================================================================
  // FP pipeline and macros
  // ==========================================================================
  logic                 fp_valid;
  logic [SEQ_W-1:0]     fp_seq;
  logic                 fp_hit;
  logic [PTR_W-1:0]     fp_ptr;
  logic                 fp_grant;
  logic                 invalidate_done;
  logic [3:0]           fp_ce;
  logic [3:0]           fp_we;
  logic [WORD_W-1:0]    fp_addr  [4];
  logic [63:0]          fp_wdata [4];
  logic [63:0]          fp_rdata [4];

  dtc_fp_pipe u_fp (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .init_active      (init_active),
    .init_word        (init_word),
    .random           (random[2]),
    .lookup_valid     (fplookup_valid),
    .lookup_set       (fplookup_set),
    .lookup_pfp       (fplookup_pfp),
    .lookup_seq       (fplookup_seq),
    .lookup_take      (fplookup_take),
    .insert_valid     (fpinsert_valid),
    .insert_set       (fpinsert_set),
    .insert_pfp       (fpinsert_pfp),
    .insert_ptr       (fpinsert_ptr),
    .insert_pending   (fpinsert_pending),
    .insert_take      (fpinsert_take),
    .invalidate_start (invalidate_start),
    .invalidate_done  (invalidate_done),
    .result_valid     (fp_valid),
    .result_seq       (fp_seq),
    .result_hit       (fp_hit),
    .result_ptr       (fp_ptr),
    .result_grant     (fp_grant),
    .macro_ce         (fp_ce),
    .macro_we         (fp_we),
    .macro_addr       (fp_addr),
    .macro_wdata      (fp_wdata),
    .macro_rdata      (fp_rdata)
  );

  dtc_sram_128x64 u_fp_w0_h0 (
    .clk   (clk),
    .ce    (fp_ce[0]),
    .we    (fp_we[0]),
    .addr  (fp_addr[0]),
    .wdata (fp_wdata[0]),
    .rdata (fp_rdata[0])
  );

  dtc_sram_128x64 u_fp_w0_h1 (
    .clk   (clk),
    .ce    (fp_ce[1]),
    .we    (fp_we[1]),
    .addr  (fp_addr[1]),
    .wdata (fp_wdata[1]),
    .rdata (fp_rdata[1])
  );

  dtc_sram_128x64 u_fp_w1_h0 (
    .clk   (clk),
    .ce    (fp_ce[2]),
    .we    (fp_we[2]),
    .addr  (fp_addr[2]),
    .wdata (fp_wdata[2]),
    .rdata (fp_rdata[2])
  );

  dtc_sram_128x64 u_fp_w1_h1 (
    .clk   (clk),
    .ce    (fp_ce[3]),
    .we    (fp_we[3]),
    .addr  (fp_addr[3]),
    .wdata (fp_wdata[3]),
    .rdata (fp_rdata[3])
  );

  // ==========================================================================
  // Responses
  // ==========================================================================
  dtc_slice_egress u_egress (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .result_valid        (result_valid),
    .result_ptr          (result_ptr),
    .result_tag          (result_tag),
    .result_rseq         (result_rseq),
    .result_unmapped     (result_unmapped),
    .result_late         (result_late),
    .read_in_flight      (read_in_flight),
    .read_in_flight_late (lp_read_late),
    .read_space          (read_space),
    .late_space          (late_space),
    .fill_valid          (fill_valid),
    .fill_ptr            (fill_ptr),
    .fill_tag            (fill_tag),
    .fill_rseq           (fill_rseq),
    .fill_unmapped       (fill_unmapped),
    .fill_grant          (fill_grant),
    .write_valid         (write_valid),
    .write_ptr           (write_ptr),
    .write_tag           (write_tag),
    .write_dup           (write_dup),
    .write_entry         (write_entry),
    .refcnt_needed       (refcnt_needed),
    .refcnt_inc_valid    (refcnt_inc_valid),
    .refcnt_inc_ptr      (refcnt_inc_ptr),
    .refcnt_dec_valid    (refcnt_dec_valid),
    .refcnt_dec_ptr      (refcnt_dec_ptr),
    .write_grant         (write_grant),
    .walk_valid          (walk_valid),
    .walk_entry          (walk_entry),
    .walk_level2         (walk_level2),
    .walk_write          (walk_write),
    .walk_key            (walk_key),
    .walk_base           (walk_base),
    .walk_wdata          (walk_wdata),
    .walk_grant          (walk_grant),
    .fp_valid            (fp_valid),
    .fp_seq              (fp_seq),
    .fp_hit              (fp_hit),
    .fp_ptr              (fp_ptr),
    .fp_grant            (fp_grant),
    .read_credit         (rq_read_credit),
    .read_late_credit    (rq_read_late_credit),
    .write_credit        (rq_write_credit),
    .refcnt_credit       (rq_refcnt_credit),
    .fpresult_credit     (rq_fpresult_credit),
    .walk_credit         (rq_walk_credit),
    .rs_read_valid       (rs_read_valid),
    .rs_read_ptr         (rs_read_ptr),
    .rs_read_tag         (rs_read_tag),
    .rs_read_unmapped    (rs_read_unmapped),
    .rs_read_rseq        (rs_read_rseq),
    .rs_read_late        (rs_read_late),
    .rs_write_valid      (rs_write_valid),
    .rs_write_ptr        (rs_write_ptr),
    .rs_write_tag        (rs_write_tag),
    .rs_write_dup        (rs_write_dup),
    .rs_write_entry      (rs_write_entry),
    .rs_refcnt_valid     (rs_refcnt_valid),
    .rs_refcnt_inc_valid (rs_refcnt_inc_valid),
    .rs_refcnt_inc_ptr   (rs_refcnt_inc_ptr),
    .rs_refcnt_dec_valid (rs_refcnt_dec_valid),
    .rs_refcnt_dec_ptr   (rs_refcnt_dec_ptr),
    .rs_fpresult_valid   (rs_fpresult_valid),
    .rs_fpresult_seq     (rs_fpresult_seq),
    .rs_fpresult_hit     (rs_fpresult_hit),
    .rs_fpresult_ptr     (rs_fpresult_ptr),
    .rs_walk_valid       (rs_walk_valid),
    .rs_walk_entry       (rs_walk_entry),
    .rs_walk_level2      (rs_walk_level2),
    .rs_walk_write       (rs_walk_write),
    .rs_walk_key         (rs_walk_key),
    .rs_walk_base        (rs_walk_base),
    .rs_walk_wdata       (rs_walk_wdata)
  );

  // Command done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rs_done <= 1'b0;
    end else begin
      rs_done <= flush_done || invalidate_done;
    end
  end


endmodule
