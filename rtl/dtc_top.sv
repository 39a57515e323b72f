// ============================================================================
// dtc_top.sv  Line-deduplication translation cache, top level
// ============================================================================
module dtc_top
  import dtc_pkg::*;
(
  // Clocks and resets
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,

  // Read requests
  input  logic                tl_rd_valid,
  output logic                tl_rd_ready,
  input  logic [ADDR_W-1:0]   tl_rd_addr,
  input  logic [TAG_W-1:0]    tl_rd_tag,

  // Write requests
  input  logic                tl_wr_valid,
  output logic                tl_wr_ready,
  input  logic [ADDR_W-1:0]   tl_wr_addr,
  input  logic [TAG_W-1:0]    tl_wr_tag,
  input  logic                tl_wr_unique,
  input  logic [LINE_W-1:0]   tl_wr_data,

  // Translated reads
  output logic                sch_rd_valid,
  input  logic                sch_rd_ready,
  output logic [PTR_W-1:0]    sch_rd_ptr,
  output logic [TAG_W-1:0]    sch_rd_tag,
  output logic                sch_rd_unmapped,

  // Translated writes
  output logic                sch_wr_valid,
  input  logic                sch_wr_ready,
  output logic [PTR_W-1:0]    sch_wr_ptr,
  output logic [TAG_W-1:0]    sch_wr_tag,
  output logic                sch_wr_dup,

  // Byte-compare results of duplicate candidates
  input  logic                sch_cmp_valid,
  output logic                sch_cmp_ready,
  input  logic                sch_cmp_match,

  // Reference-count updates
  output logic                sch_rc_valid,
  input  logic                sch_rc_ready,
  output logic                sch_rc_inc_valid,
  output logic [PTR_W-1:0]    sch_rc_inc_ptr,
  output logic                sch_rc_dec_valid,
  output logic [PTR_W-1:0]    sch_rc_dec_ptr,

  // Table walks
  output logic                walk_req_valid,
  input  logic                walk_req_ready,
  output logic [ADDR_W-1:0]   walk_req_addr,
  output logic                walk_req_write,
  output logic [3:0]          walk_req_word,
  output logic [PTR_W-1:0]    walk_req_wdata,
  output logic [WALK_ID_W-1:0] walk_req_id,
  input  logic                walk_rsp_valid,
  output logic                walk_rsp_ready,
  input  logic [WALK_ID_W-1:0] walk_rsp_id,
  input  logic [LINE_W-1:0]   walk_rsp_data,

  // APB
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // Test
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [4:0]          scan_in,
  output logic [4:0]          scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The core reset is synchronized once per block, so no release net spans
  // the die. The blocks may leave reset one cycle apart while every port is
  // still closed.
  logic rst_west_n;
  logic rst_spine_n;
  logic rst_east_n;
  logic presetn_sync;

  dtc_reset_sync u_reset_west (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (rst_west_n)
  );

  dtc_reset_sync u_reset_spine (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (rst_spine_n)
  );

  dtc_reset_sync u_reset_east (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (rst_east_n)
  );

  dtc_reset_sync u_reset_apb (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (presetn_sync)
  );

  // ==========================================================================
  // Slice ports
  // ==========================================================================
  logic                  rq_lookup_valid      [SLICES];
  logic [KEY_W-1:0]      rq_lookup_key        [SLICES];
  logic [TAG_W-1:0]      rq_lookup_tag        [SLICES];
  logic [RSEQ_W-1:0]     rq_lookup_rseq       [SLICES];
  logic [AHEAD_W-1:0]    rq_lookup_ahead      [SLICES];
  logic                  rs_lookup_credit     [SLICES];
  logic                  rq_begin_valid       [SLICES];
  logic [KEY_W-1:0]      rq_begin_key         [SLICES];
  logic [TAG_W-1:0]      rq_begin_tag         [SLICES];
  logic [SEQ_W-1:0]      rq_begin_seq         [SLICES];
  logic                  rs_begin_credit      [SLICES];
  logic                  rq_complete_valid    [SLICES];
  logic [SEQ_W-1:0]      rq_complete_seq      [SLICES];
  logic [PTR_W-1:0]      rq_complete_ptr      [SLICES];
  logic                  rq_complete_dup      [SLICES];
  logic                  rs_complete_credit   [SLICES];
  logic                  rq_fplookup_valid    [SLICES];
  logic [SET_W-1:0]      rq_fplookup_set      [SLICES];
  logic [PFP_W-1:0]      rq_fplookup_pfp      [SLICES];
  logic [SEQ_W-1:0]      rq_fplookup_seq      [SLICES];
  logic                  rs_fplookup_credit   [SLICES];
  logic                  rq_fpinsert_valid    [SLICES];
  logic [SET_W-1:0]      rq_fpinsert_set      [SLICES];
  logic [PFP_W-1:0]      rq_fpinsert_pfp      [SLICES];
  logic [PTR_W-1:0]      rq_fpinsert_ptr      [SLICES];
  logic                  rs_fpinsert_credit   [SLICES];
  logic                  rq_walkword_valid    [SLICES];
  logic [ENTRY_W-1:0]    rq_walkword_entry    [SLICES];
  logic [PTR_W-1:0]      rq_walkword_word     [SLICES];
  logic                  rq_accepted_valid    [SLICES];
  logic [ENTRY_W-1:0]    rq_accepted_entry    [SLICES];
  logic                  rq_compare_valid     [SLICES];
  logic [ENTRY_W-1:0]    rq_compare_entry     [SLICES];
  logic                  rq_compare_match     [SLICES];
  logic [PTR_W-1:0]      rq_compare_ptr       [SLICES];
  logic                  rq_command_valid     [SLICES];
  logic [1:0]            rq_command_op        [SLICES];
  logic                  rs_read_valid        [SLICES];
  logic [PTR_W-1:0]      rs_read_ptr          [SLICES];
  logic [TAG_W-1:0]      rs_read_tag          [SLICES];
  logic                  rs_read_unmapped     [SLICES];
  logic [RSEQ_W-1:0]     rs_read_rseq         [SLICES];
  logic                  rq_read_credit       [SLICES];
  logic                  rs_read_late         [SLICES];
  logic                  rq_read_late_credit  [SLICES];
  logic                  rs_write_valid       [SLICES];
  logic [PTR_W-1:0]      rs_write_ptr         [SLICES];
  logic [TAG_W-1:0]      rs_write_tag         [SLICES];
  logic                  rs_write_dup         [SLICES];
  logic [ENTRY_W-1:0]    rs_write_entry       [SLICES];
  logic                  rq_write_credit      [SLICES];
  logic                  rs_refcnt_valid      [SLICES];
  logic                  rs_refcnt_inc_valid  [SLICES];
  logic [PTR_W-1:0]      rs_refcnt_inc_ptr    [SLICES];
  logic                  rs_refcnt_dec_valid  [SLICES];
  logic [PTR_W-1:0]      rs_refcnt_dec_ptr    [SLICES];
  logic                  rq_refcnt_credit     [SLICES];
  logic                  rs_fpresult_valid    [SLICES];
  logic [SEQ_W-1:0]      rs_fpresult_seq      [SLICES];
  logic                  rs_fpresult_hit      [SLICES];
  logic [PTR_W-1:0]      rs_fpresult_ptr      [SLICES];
  logic                  rq_fpresult_credit   [SLICES];
  logic                  rs_walk_valid        [SLICES];
  logic [ENTRY_W-1:0]    rs_walk_entry        [SLICES];
  logic                  rs_walk_level2       [SLICES];
  logic                  rs_walk_write        [SLICES];
  logic [KEY_W-1:0]      rs_walk_key          [SLICES];
  logic [PTR_W-1:0]      rs_walk_base         [SLICES];
  logic [PTR_W-1:0]      rs_walk_wdata        [SLICES];
  logic                  rq_walk_credit       [SLICES];
  logic                  rs_done              [SLICES];
  logic                  rs_ready             [SLICES];

  // ==========================================================================
  // Unit connections
  // ==========================================================================
  logic                traffic_enable;
  logic                responses_open;
  logic                init_done;
  logic [PTR_W-1:0]    table_base;

  logic [SLICES-1:0]   lookup_ok;
  logic [SLICES-1:0]   begin_ok;
  logic [SLICES-1:0]   fplookup_ok;
  logic [SLICES-1:0]   complete_ok;
  logic [SLICES-1:0]   fpinsert_ok;

  logic                lookup_send;
  logic [SLICE_W-1:0]  lookup_slice;
  logic [KEY_W-1:0]    lookup_key;
  logic [TAG_W-1:0]    lookup_tag;
  logic [RSEQ_W-1:0]   lookup_rseq;
  logic [AHEAD_W-1:0]  lookup_ahead;
  logic                begin_send;
  logic [SLICE_W-1:0]  begin_slice;
  logic [KEY_W-1:0]    begin_key;
  logic [TAG_W-1:0]    begin_tag;
  logic [SEQ_W-1:0]    begin_seq;
  logic                fplookup_send;
  logic [SLICE_W-1:0]  fplookup_slice;
  logic [SET_W-1:0]    fplookup_set;
  logic [PFP_W-1:0]    fplookup_pfp;
  logic [SEQ_W-1:0]    fplookup_seq;

  logic                rob_info_valid;
  logic [SEQ_W-1:0]    rob_info_seq;
  logic                rob_info_unique;
  logic [SLICE_W-1:0]  rob_info_lp_slice;
  logic [SLICE_W-1:0]  rob_info_fp_slice;
  logic [SET_W-1:0]    rob_info_set;
  logic [PFP_W-1:0]    rob_info_pfp;
  logic                rob_retired;
  logic [SEQ_W-1:0]    rob_retire_seq;
  logic [SEQ_W-1:0]    write_seq;
  logic                candidate_drop;
  logic                pointer_wait;
  logic                compare_pointer_wait;
  logic                walk_drain_start;
  logic                walk_drain_done;
  logic                write_accepted;
  logic [RSEQ_W-1:0]   read_count;
  logic                read_done;
  logic [RSEQ_W-1:0]   read_done_rseq;
  logic                read_skip;

  logic                complete_send;
  logic [SLICE_W-1:0]  complete_slice;
  logic [SEQ_W-1:0]    complete_seq;
  logic [PTR_W-1:0]    complete_ptr;
  logic                complete_dup;
  logic                fpinsert_send;
  logic [SLICE_W-1:0]  fpinsert_slice;
  logic [SET_W-1:0]    fpinsert_set;
  logic [PFP_W-1:0]    fpinsert_pfp;
  logic [PTR_W-1:0]    fpinsert_ptr;

  logic                fpresult_west_valid;
  logic [SLICE_W-1:0]  fpresult_west_slice;
  logic [SEQ_W-1:0]    fpresult_west_seq;
  logic                fpresult_west_hit;
  logic [PTR_W-1:0]    fpresult_west_ptr;
  logic                fpresult_east_valid;
  logic [SLICE_W-1:0]  fpresult_east_slice;
  logic [SEQ_W-1:0]    fpresult_east_seq;
  logic                fpresult_east_hit;
  logic [PTR_W-1:0]    fpresult_east_ptr;

  logic                alloc_slack_ge1;
  logic                alloc_slack_ge2;
  logic                alloc_slack_ge3;
  logic                alloc_low;
  logic                alloc_has_one;
  logic                alloc_has_two;
  logic [PTR_W-1:0]    alloc_compare_ptr;
  logic [PTR_W-1:0]    alloc_rob_ptr;
  logic                alloc_compare_take;
  logic                alloc_rob_take;
  logic [PTR_W-1:0]    alloc_limit;
  logic [PTR_W-1:0]    alloc_next;
  logic                region_load;
  logic [PTR_W-1:0]    region_base;
  logic [PTR_W-1:0]    region_limit;
  logic                compare_done;
  logic                compare_done_match;

  logic                write_valid;
  logic [SLICE_W-1:0]  write_slice;
  logic [PTR_W-1:0]    write_ptr;
  logic [TAG_W-1:0]    write_tag;
  logic                write_dup;
  logic [ENTRY_W-1:0]  write_entry;
  logic                write_stop;
  logic                refcnt_valid;
  logic                refcnt_inc_valid;
  logic [PTR_W-1:0]    refcnt_inc_ptr;
  logic                refcnt_dec_valid;
  logic [PTR_W-1:0]    refcnt_dec_ptr;
  logic                refcnt_stop;

  logic                walkword_valid;
  logic [SLICE_W-1:0]  walkword_slice;
  logic [ENTRY_W-1:0]  walkword_entry;
  logic [PTR_W-1:0]    walkword_word;
  logic                accepted_valid;
  logic [SLICE_W-1:0]  accepted_slice;
  logic [ENTRY_W-1:0]  accepted_entry;
  logic [PTR_W-1:0]    accepted_ptr;
  logic                accepted_dup;
  logic                compare_valid;
  logic [SLICE_W-1:0]  compare_slice;
  logic [ENTRY_W-1:0]  compare_entry;
  logic                compare_match;
  logic                compare_credit;

  logic                command_send;
  logic [1:0]          command_op;
  logic [SLICES-1:0]   slice_done;
  logic [SLICES-1:0]   slice_ready;
  logic                table_error;

  logic                access_valid;
  logic                access_write;
  logic [9:0]          access_addr;
  logic [31:0]         access_wdata;
  logic [31:0]         access_rdata;
  logic                access_error;

  // ==========================================================================
  // West block
  // ==========================================================================
  dtc_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_west_n),
    .scan_en           (scan_en),
    .traffic_enable    (traffic_enable),
    .tl_rd_valid       (tl_rd_valid),
    .tl_rd_ready       (tl_rd_ready),
    .tl_rd_addr        (tl_rd_addr),
    .tl_rd_tag         (tl_rd_tag),
    .tl_wr_valid       (tl_wr_valid),
    .tl_wr_ready       (tl_wr_ready),
    .tl_wr_addr        (tl_wr_addr),
    .tl_wr_tag         (tl_wr_tag),
    .tl_wr_unique      (tl_wr_unique),
    .tl_wr_data        (tl_wr_data),
    .lookup_ok         (lookup_ok),
    .begin_ok          (begin_ok),
    .fplookup_ok       (fplookup_ok),
    .lookup_send       (lookup_send),
    .lookup_slice      (lookup_slice),
    .lookup_key        (lookup_key),
    .lookup_tag        (lookup_tag),
    .lookup_rseq       (lookup_rseq),
    .lookup_ahead      (lookup_ahead),
    .begin_send        (begin_send),
    .begin_slice       (begin_slice),
    .begin_key         (begin_key),
    .begin_tag         (begin_tag),
    .begin_seq         (begin_seq),
    .fplookup_send     (fplookup_send),
    .fplookup_slice    (fplookup_slice),
    .fplookup_set      (fplookup_set),
    .fplookup_pfp      (fplookup_pfp),
    .fplookup_seq      (fplookup_seq),
    .rob_info_valid    (rob_info_valid),
    .rob_info_seq      (rob_info_seq),
    .rob_info_unique   (rob_info_unique),
    .rob_info_lp_slice (rob_info_lp_slice),
    .rob_info_fp_slice (rob_info_fp_slice),
    .rob_info_set      (rob_info_set),
    .rob_info_pfp      (rob_info_pfp),
    .read_count        (read_count),
    .read_done         (read_done),
    .read_done_rseq    (read_done_rseq),
    .read_skip         (read_skip),
    .rob_retire        (rob_retired),
    .alloc_slack_ge1   (alloc_slack_ge1),
    .alloc_slack_ge2   (alloc_slack_ge2),
    .alloc_slack_ge3   (alloc_slack_ge3),
    .write_accepted    (write_accepted),
    .write_seq         (write_seq)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================
  dtc_router u_router (
    .clk                 (clk),
    .rst_n               (rst_spine_n),
    .scan_en             (scan_en),
    .lookup_send         (lookup_send),
    .lookup_slice        (lookup_slice),
    .lookup_key          (lookup_key),
    .lookup_tag          (lookup_tag),
    .lookup_rseq         (lookup_rseq),
    .lookup_ahead        (lookup_ahead),
    .lookup_ok           (lookup_ok),
    .begin_send          (begin_send),
    .begin_slice         (begin_slice),
    .begin_key           (begin_key),
    .begin_tag           (begin_tag),
    .begin_seq           (begin_seq),
    .begin_ok            (begin_ok),
    .fplookup_send       (fplookup_send),
    .fplookup_slice      (fplookup_slice),
    .fplookup_set        (fplookup_set),
    .fplookup_pfp        (fplookup_pfp),
    .fplookup_seq        (fplookup_seq),
    .fplookup_ok         (fplookup_ok),
    .complete_send       (complete_send),
    .complete_slice      (complete_slice),
    .complete_seq        (complete_seq),
    .complete_ptr        (complete_ptr),
    .complete_dup        (complete_dup),
    .complete_ok         (complete_ok),
    .fpinsert_send       (fpinsert_send),
    .fpinsert_slice      (fpinsert_slice),
    .fpinsert_set        (fpinsert_set),
    .fpinsert_pfp        (fpinsert_pfp),
    .fpinsert_ptr        (fpinsert_ptr),
    .fpinsert_ok         (fpinsert_ok),
    .walkword_valid      (walkword_valid),
    .walkword_slice      (walkword_slice),
    .walkword_entry      (walkword_entry),
    .walkword_word       (walkword_word),
    .accepted_valid      (accepted_valid),
    .accepted_slice      (accepted_slice),
    .accepted_entry      (accepted_entry),
    .compare_valid       (compare_valid),
    .compare_slice       (compare_slice),
    .compare_entry       (compare_entry),
    .compare_match       (compare_match),
    .compare_credit      (compare_credit),
    .alloc_has_one       (alloc_has_one),
    .alloc_compare_ptr   (alloc_compare_ptr),
    .alloc_compare_take  (alloc_compare_take),
    .compare_pointer_wait (compare_pointer_wait),
    .compare_done        (compare_done),
    .compare_done_match  (compare_done_match),
    .command_send        (command_send),
    .command_op          (command_op),
    .rq_lookup_valid     (rq_lookup_valid),
    .rq_lookup_key       (rq_lookup_key),
    .rq_lookup_tag       (rq_lookup_tag),
    .rq_lookup_rseq      (rq_lookup_rseq),
    .rq_lookup_ahead     (rq_lookup_ahead),
    .rs_lookup_credit    (rs_lookup_credit),
    .rq_begin_valid      (rq_begin_valid),
    .rq_begin_key        (rq_begin_key),
    .rq_begin_tag        (rq_begin_tag),
    .rq_begin_seq        (rq_begin_seq),
    .rs_begin_credit     (rs_begin_credit),
    .rq_complete_valid   (rq_complete_valid),
    .rq_complete_seq     (rq_complete_seq),
    .rq_complete_ptr     (rq_complete_ptr),
    .rq_complete_dup     (rq_complete_dup),
    .rs_complete_credit  (rs_complete_credit),
    .rq_fplookup_valid   (rq_fplookup_valid),
    .rq_fplookup_set     (rq_fplookup_set),
    .rq_fplookup_pfp     (rq_fplookup_pfp),
    .rq_fplookup_seq     (rq_fplookup_seq),
    .rs_fplookup_credit  (rs_fplookup_credit),
    .rq_fpinsert_valid   (rq_fpinsert_valid),
    .rq_fpinsert_set     (rq_fpinsert_set),
    .rq_fpinsert_pfp     (rq_fpinsert_pfp),
    .rq_fpinsert_ptr     (rq_fpinsert_ptr),
    .rs_fpinsert_credit  (rs_fpinsert_credit),
    .rq_walkword_valid   (rq_walkword_valid),
    .rq_walkword_entry   (rq_walkword_entry),
    .rq_walkword_word    (rq_walkword_word),
    .rq_accepted_valid   (rq_accepted_valid),
    .rq_accepted_entry   (rq_accepted_entry),
    .rq_compare_valid    (rq_compare_valid),
    .rq_compare_entry    (rq_compare_entry),
    .rq_compare_match    (rq_compare_match),
    .rq_compare_ptr      (rq_compare_ptr),
    .rq_command_valid    (rq_command_valid),
    .rq_command_op       (rq_command_op),
    .rs_write_valid      (rs_write_valid),
    .rs_write_ptr        (rs_write_ptr),
    .rs_write_tag        (rs_write_tag),
    .rs_write_dup        (rs_write_dup),
    .rs_write_entry      (rs_write_entry),
    .rq_write_credit     (rq_write_credit),
    .rs_refcnt_valid     (rs_refcnt_valid),
    .rs_refcnt_inc_valid (rs_refcnt_inc_valid),
    .rs_refcnt_inc_ptr   (rs_refcnt_inc_ptr),
    .rs_refcnt_dec_valid (rs_refcnt_dec_valid),
    .rs_refcnt_dec_ptr   (rs_refcnt_dec_ptr),
    .rq_refcnt_credit    (rq_refcnt_credit),
    .rs_fpresult_valid   (rs_fpresult_valid),
    .rs_fpresult_seq     (rs_fpresult_seq),
    .rs_fpresult_hit     (rs_fpresult_hit),
    .rs_fpresult_ptr     (rs_fpresult_ptr),
    .rq_fpresult_credit  (rq_fpresult_credit),
    .rs_done             (rs_done),
    .rs_ready            (rs_ready),
    .write_valid         (write_valid),
    .write_slice         (write_slice),
    .write_ptr           (write_ptr),
    .write_tag           (write_tag),
    .write_dup           (write_dup),
    .write_entry         (write_entry),
    .write_stop          (write_stop),
    .refcnt_valid        (refcnt_valid),
    .refcnt_inc_valid    (refcnt_inc_valid),
    .refcnt_inc_ptr      (refcnt_inc_ptr),
    .refcnt_dec_valid    (refcnt_dec_valid),
    .refcnt_dec_ptr      (refcnt_dec_ptr),
    .refcnt_stop         (refcnt_stop),
    .fpresult_west_valid (fpresult_west_valid),
    .fpresult_west_slice (fpresult_west_slice),
    .fpresult_west_seq   (fpresult_west_seq),
    .fpresult_west_hit   (fpresult_west_hit),
    .fpresult_west_ptr   (fpresult_west_ptr),
    .fpresult_east_valid (fpresult_east_valid),
    .fpresult_east_slice (fpresult_east_slice),
    .fpresult_east_seq   (fpresult_east_seq),
    .fpresult_east_hit   (fpresult_east_hit),
    .fpresult_east_ptr   (fpresult_east_ptr),
    .slice_done          (slice_done),
    .slice_ready         (slice_ready)
  );

  dtc_rob u_rob (
    .clk            (clk),
    .rst_n          (rst_spine_n),
    .scan_en        (scan_en),
    .info_valid     (rob_info_valid),
    .info_seq       (rob_info_seq),
    .info_unique    (rob_info_unique),
    .info_lp_slice  (rob_info_lp_slice),
    .info_fp_slice  (rob_info_fp_slice),
    .info_set       (rob_info_set),
    .info_pfp       (rob_info_pfp),
    .west_valid     (fpresult_west_valid),
    .west_slice     (fpresult_west_slice),
    .west_seq       (fpresult_west_seq),
    .west_hit       (fpresult_west_hit),
    .west_ptr       (fpresult_west_ptr),
    .east_valid     (fpresult_east_valid),
    .east_slice     (fpresult_east_slice),
    .east_seq       (fpresult_east_seq),
    .east_hit       (fpresult_east_hit),
    .east_ptr       (fpresult_east_ptr),
    .complete_ok    (complete_ok),
    .fpinsert_ok    (fpinsert_ok),
    .alloc_ready    (alloc_compare_take ? alloc_has_two : alloc_has_one),
    .alloc_ptr      (alloc_rob_ptr),
    .alloc_take     (alloc_rob_take),
    .filled_valid   (accepted_valid),
    .filled_ptr     (accepted_ptr),
    .filled_dup     (accepted_dup),
    .complete_send  (complete_send),
    .complete_slice (complete_slice),
    .complete_seq   (complete_seq),
    .complete_ptr   (complete_ptr),
    .complete_dup   (complete_dup),
    .fpinsert_send  (fpinsert_send),
    .fpinsert_slice (fpinsert_slice),
    .fpinsert_set   (fpinsert_set),
    .fpinsert_pfp   (fpinsert_pfp),
    .fpinsert_ptr   (fpinsert_ptr),
    .candidate_drop (candidate_drop),
    .pointer_wait   (pointer_wait),
    .retired        (rob_retired),
    .retire_seq     (rob_retire_seq)
  );

  dtc_alloc u_alloc (
    .clk            (clk),
    .rst_n          (rst_spine_n),
    .region_load    (region_load),
    .region_base    (region_base),
    .region_limit   (region_limit),
    .write_accepted (write_accepted),
    .compare_done   (compare_done),
    .compare_match  (compare_done_match),
    .compare_take   (alloc_compare_take),
    .rob_take       (alloc_rob_take),
    .compare_ptr    (alloc_compare_ptr),
    .rob_ptr        (alloc_rob_ptr),
    .has_one        (alloc_has_one),
    .has_two        (alloc_has_two),
    .slack_ge1      (alloc_slack_ge1),
    .slack_ge2      (alloc_slack_ge2),
    .slack_ge3      (alloc_slack_ge3),
    .alloc_low      (alloc_low),
    .limit          (alloc_limit),
    .next           (alloc_next)
  );

  dtc_apb u_apb (
    .pclk         (pclk),
    .presetn_sync (presetn_sync),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (rst_spine_n),
    .core_ready   (init_done),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  dtc_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_spine_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .slice_ready      (slice_ready),
    .slice_done       (slice_done),
    .command_send     (command_send),
    .command_op       (command_op),
    .alloc_limit      (alloc_limit),
    .alloc_next       (alloc_next),
    .alloc_low        (alloc_low),
    .region_load      (region_load),
    .region_base      (region_base),
    .region_limit     (region_limit),
    .walk_drain_start (walk_drain_start),
    .walk_drain_done  (walk_drain_done),
    .write_seq        (write_seq),
    .retire_seq       (rob_retire_seq),
    .pointer_wait     (pointer_wait),
    .compare_wait     (compare_pointer_wait),
    .candidate_drop   (candidate_drop),
    .table_error      (table_error),
    .table_base       (table_base),
    .init_done        (init_done),
    .traffic_enable   (traffic_enable),
    .responses_open   (responses_open)
  );

  // ==========================================================================
  // East block
  // ==========================================================================
  dtc_walker u_walker (
    .clk            (clk),
    .rst_n          (rst_east_n),
    .scan_en        (scan_en),
    .traffic_enable (responses_open),
    .table_base     (table_base),
    .drain_start    (walk_drain_start),
    .drain_done     (walk_drain_done),
    .rs_walk_valid  (rs_walk_valid),
    .rs_walk_entry  (rs_walk_entry),
    .rs_walk_level2 (rs_walk_level2),
    .rs_walk_write  (rs_walk_write),
    .rs_walk_key    (rs_walk_key),
    .rs_walk_base   (rs_walk_base),
    .rs_walk_wdata  (rs_walk_wdata),
    .rq_walk_credit (rq_walk_credit),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_addr  (walk_req_addr),
    .walk_req_write (walk_req_write),
    .walk_req_word  (walk_req_word),
    .walk_req_wdata (walk_req_wdata),
    .walk_req_id    (walk_req_id),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_ready (walk_rsp_ready),
    .walk_rsp_id    (walk_rsp_id),
    .walk_rsp_data  (walk_rsp_data),
    .walkword_valid (walkword_valid),
    .walkword_slice (walkword_slice),
    .walkword_entry (walkword_entry),
    .walkword_word  (walkword_word),
    .table_error    (table_error)
  );

  dtc_egress u_egress (
    .clk              (clk),
    .rst_n            (rst_east_n),
    .scan_en          (scan_en),
    .traffic_enable   (responses_open),
    .rs_read_valid    (rs_read_valid),
    .rs_read_ptr      (rs_read_ptr),
    .rs_read_tag      (rs_read_tag),
    .rs_read_unmapped (rs_read_unmapped),
    .rs_read_rseq     (rs_read_rseq),
    .rs_read_late     (rs_read_late),
    .rq_read_credit   (rq_read_credit),
    .rq_read_late_credit (rq_read_late_credit),
    .read_count       (read_count),
    .read_done        (read_done),
    .read_done_rseq   (read_done_rseq),
    .read_skip        (read_skip),
    .sch_rd_valid     (sch_rd_valid),
    .sch_rd_ready     (sch_rd_ready),
    .sch_rd_ptr       (sch_rd_ptr),
    .sch_rd_tag       (sch_rd_tag),
    .sch_rd_unmapped  (sch_rd_unmapped),
    .write_valid      (write_valid),
    .write_slice      (write_slice),
    .write_ptr        (write_ptr),
    .write_tag        (write_tag),
    .write_dup        (write_dup),
    .write_entry      (write_entry),
    .write_stop       (write_stop),
    .sch_wr_valid     (sch_wr_valid),
    .sch_wr_ready     (sch_wr_ready),
    .sch_wr_ptr       (sch_wr_ptr),
    .sch_wr_tag       (sch_wr_tag),
    .sch_wr_dup       (sch_wr_dup),
    .refcnt_valid     (refcnt_valid),
    .refcnt_inc_valid (refcnt_inc_valid),
    .refcnt_inc_ptr   (refcnt_inc_ptr),
    .refcnt_dec_valid (refcnt_dec_valid),
    .refcnt_dec_ptr   (refcnt_dec_ptr),
    .refcnt_stop      (refcnt_stop),
    .sch_rc_valid     (sch_rc_valid),
    .sch_rc_ready     (sch_rc_ready),
    .sch_rc_inc_valid (sch_rc_inc_valid),
    .sch_rc_inc_ptr   (sch_rc_inc_ptr),
    .sch_rc_dec_valid (sch_rc_dec_valid),
    .sch_rc_dec_ptr   (sch_rc_dec_ptr),
    .sch_cmp_valid    (sch_cmp_valid),
    .sch_cmp_ready    (sch_cmp_ready),
    .sch_cmp_match    (sch_cmp_match),
    .accepted_valid   (accepted_valid),
    .accepted_slice   (accepted_slice),
    .accepted_entry   (accepted_entry),
    .accepted_ptr     (accepted_ptr),
    .accepted_dup     (accepted_dup),
    .compare_valid    (compare_valid),
    .compare_slice    (compare_slice),
    .compare_entry    (compare_entry),
    .compare_match    (compare_match),
    .compare_credit   (compare_credit)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  // Scan chains 0 to 3 pass the slices in floorplan order, from the scan
  // pins at the middle of the south edge: the south row westward from
  // u_slice_1, the north row eastward, then the south row back westward to
  // u_slice_2. The flow stitches the top's own clk flops between u_slice_2
  // and scan_out, and all of chain 4.
  logic [3:0] slice_scan [SLICES];

  dtc_slice u_slice_0 (
    .clk                  (clk),
    .rst_n                (rst_spine_n),
    .scan_en              (scan_en),
    .scan_in              (slice_scan[1]),
    .scan_out             (slice_scan[0]),
    .rq_lookup_valid      (rq_lookup_valid[0]),
    .rq_lookup_key        (rq_lookup_key[0]),
    .rq_lookup_tag        (rq_lookup_tag[0]),
    .rq_lookup_rseq       (rq_lookup_rseq[0]),
    .rq_lookup_ahead      (rq_lookup_ahead[0]),
    .rs_lookup_credit     (rs_lookup_credit[0]),
    .rq_begin_valid       (rq_begin_valid[0]),
    .rq_begin_key         (rq_begin_key[0]),
    .rq_begin_tag         (rq_begin_tag[0]),
    .rq_begin_seq         (rq_begin_seq[0]),
    .rs_begin_credit      (rs_begin_credit[0]),
    .rq_complete_valid    (rq_complete_valid[0]),
    .rq_complete_seq      (rq_complete_seq[0]),
    .rq_complete_ptr      (rq_complete_ptr[0]),
    .rq_complete_dup      (rq_complete_dup[0]),
    .rs_complete_credit   (rs_complete_credit[0]),
    .rq_fplookup_valid    (rq_fplookup_valid[0]),
    .rq_fplookup_set      (rq_fplookup_set[0]),
    .rq_fplookup_pfp      (rq_fplookup_pfp[0]),
    .rq_fplookup_seq      (rq_fplookup_seq[0]),
    .rs_fplookup_credit   (rs_fplookup_credit[0]),
    .rq_fpinsert_valid    (rq_fpinsert_valid[0]),
    .rq_fpinsert_set      (rq_fpinsert_set[0]),
    .rq_fpinsert_pfp      (rq_fpinsert_pfp[0]),
    .rq_fpinsert_ptr      (rq_fpinsert_ptr[0]),
    .rs_fpinsert_credit   (rs_fpinsert_credit[0]),
    .rq_walkword_valid    (rq_walkword_valid[0]),
    .rq_walkword_entry    (rq_walkword_entry[0]),
    .rq_walkword_word     (rq_walkword_word[0]),
    .rq_accepted_valid    (rq_accepted_valid[0]),
    .rq_accepted_entry    (rq_accepted_entry[0]),
    .rq_compare_valid     (rq_compare_valid[0]),
    .rq_compare_entry     (rq_compare_entry[0]),
    .rq_compare_match     (rq_compare_match[0]),
    .rq_compare_ptr       (rq_compare_ptr[0]),
    .rq_command_valid     (rq_command_valid[0]),
    .rq_command_op        (rq_command_op[0]),
    .rs_read_valid        (rs_read_valid[0]),
    .rs_read_ptr          (rs_read_ptr[0]),
    .rs_read_tag          (rs_read_tag[0]),
    .rs_read_unmapped     (rs_read_unmapped[0]),
    .rs_read_rseq         (rs_read_rseq[0]),
    .rs_read_late         (rs_read_late[0]),
    .rq_read_credit       (rq_read_credit[0]),
    .rq_read_late_credit  (rq_read_late_credit[0]),
    .rs_write_valid       (rs_write_valid[0]),
    .rs_write_ptr         (rs_write_ptr[0]),
    .rs_write_tag         (rs_write_tag[0]),
    .rs_write_dup         (rs_write_dup[0]),
    .rs_write_entry       (rs_write_entry[0]),
    .rq_write_credit      (rq_write_credit[0]),
    .rs_refcnt_valid      (rs_refcnt_valid[0]),
    .rs_refcnt_inc_valid  (rs_refcnt_inc_valid[0]),
    .rs_refcnt_inc_ptr    (rs_refcnt_inc_ptr[0]),
    .rs_refcnt_dec_valid  (rs_refcnt_dec_valid[0]),
    .rs_refcnt_dec_ptr    (rs_refcnt_dec_ptr[0]),
    .rq_refcnt_credit     (rq_refcnt_credit[0]),
    .rs_fpresult_valid    (rs_fpresult_valid[0]),
    .rs_fpresult_seq      (rs_fpresult_seq[0]),
    .rs_fpresult_hit      (rs_fpresult_hit[0]),
    .rs_fpresult_ptr      (rs_fpresult_ptr[0]),
    .rq_fpresult_credit   (rq_fpresult_credit[0]),
    .rs_walk_valid        (rs_walk_valid[0]),
    .rs_walk_entry        (rs_walk_entry[0]),
    .rs_walk_level2       (rs_walk_level2[0]),
    .rs_walk_write        (rs_walk_write[0]),
    .rs_walk_key          (rs_walk_key[0]),
    .rs_walk_base         (rs_walk_base[0]),
    .rs_walk_wdata        (rs_walk_wdata[0]),
    .rq_walk_credit       (rq_walk_credit[0]),
    .rs_done              (rs_done[0]),
    .rs_ready             (rs_ready[0])
  );

  dtc_slice u_slice_1 (
    .clk                  (clk),
    .rst_n                (rst_spine_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (slice_scan[1]),
    .rq_lookup_valid      (rq_lookup_valid[1]),
    .rq_lookup_key        (rq_lookup_key[1]),
    .rq_lookup_tag        (rq_lookup_tag[1]),
    .rq_lookup_rseq       (rq_lookup_rseq[1]),
    .rq_lookup_ahead      (rq_lookup_ahead[1]),
    .rs_lookup_credit     (rs_lookup_credit[1]),
    .rq_begin_valid       (rq_begin_valid[1]),
    .rq_begin_key         (rq_begin_key[1]),
    .rq_begin_tag         (rq_begin_tag[1]),
    .rq_begin_seq         (rq_begin_seq[1]),
    .rs_begin_credit      (rs_begin_credit[1]),
    .rq_complete_valid    (rq_complete_valid[1]),
    .rq_complete_seq      (rq_complete_seq[1]),
    .rq_complete_ptr      (rq_complete_ptr[1]),
    .rq_complete_dup      (rq_complete_dup[1]),
    .rs_complete_credit   (rs_complete_credit[1]),
    .rq_fplookup_valid    (rq_fplookup_valid[1]),
    .rq_fplookup_set      (rq_fplookup_set[1]),
    .rq_fplookup_pfp      (rq_fplookup_pfp[1]),
    .rq_fplookup_seq      (rq_fplookup_seq[1]),
    .rs_fplookup_credit   (rs_fplookup_credit[1]),
    .rq_fpinsert_valid    (rq_fpinsert_valid[1]),
    .rq_fpinsert_set      (rq_fpinsert_set[1]),
    .rq_fpinsert_pfp      (rq_fpinsert_pfp[1]),
    .rq_fpinsert_ptr      (rq_fpinsert_ptr[1]),
    .rs_fpinsert_credit   (rs_fpinsert_credit[1]),
    .rq_walkword_valid    (rq_walkword_valid[1]),
    .rq_walkword_entry    (rq_walkword_entry[1]),
    .rq_walkword_word     (rq_walkword_word[1]),
    .rq_accepted_valid    (rq_accepted_valid[1]),
    .rq_accepted_entry    (rq_accepted_entry[1]),
    .rq_compare_valid     (rq_compare_valid[1]),
    .rq_compare_entry     (rq_compare_entry[1]),
    .rq_compare_match     (rq_compare_match[1]),
    .rq_compare_ptr       (rq_compare_ptr[1]),
    .rq_command_valid     (rq_command_valid[1]),
    .rq_command_op        (rq_command_op[1]),
    .rs_read_valid        (rs_read_valid[1]),
    .rs_read_ptr          (rs_read_ptr[1]),
    .rs_read_tag          (rs_read_tag[1]),
    .rs_read_unmapped     (rs_read_unmapped[1]),
    .rs_read_rseq         (rs_read_rseq[1]),
    .rs_read_late         (rs_read_late[1]),
    .rq_read_credit       (rq_read_credit[1]),
    .rq_read_late_credit  (rq_read_late_credit[1]),
    .rs_write_valid       (rs_write_valid[1]),
    .rs_write_ptr         (rs_write_ptr[1]),
    .rs_write_tag         (rs_write_tag[1]),
    .rs_write_dup         (rs_write_dup[1]),
    .rs_write_entry       (rs_write_entry[1]),
    .rq_write_credit      (rq_write_credit[1]),
    .rs_refcnt_valid      (rs_refcnt_valid[1]),
    .rs_refcnt_inc_valid  (rs_refcnt_inc_valid[1]),
    .rs_refcnt_inc_ptr    (rs_refcnt_inc_ptr[1]),
    .rs_refcnt_dec_valid  (rs_refcnt_dec_valid[1]),
    .rs_refcnt_dec_ptr    (rs_refcnt_dec_ptr[1]),
    .rq_refcnt_credit     (rq_refcnt_credit[1]),
    .rs_fpresult_valid    (rs_fpresult_valid[1]),
    .rs_fpresult_seq      (rs_fpresult_seq[1]),
    .rs_fpresult_hit      (rs_fpresult_hit[1]),
    .rs_fpresult_ptr      (rs_fpresult_ptr[1]),
    .rq_fpresult_credit   (rq_fpresult_credit[1]),
    .rs_walk_valid        (rs_walk_valid[1]),
    .rs_walk_entry        (rs_walk_entry[1]),
    .rs_walk_level2       (rs_walk_level2[1]),
    .rs_walk_write        (rs_walk_write[1]),
    .rs_walk_key          (rs_walk_key[1]),
    .rs_walk_base         (rs_walk_base[1]),
    .rs_walk_wdata        (rs_walk_wdata[1]),
    .rq_walk_credit       (rq_walk_credit[1]),
    .rs_done              (rs_done[1]),
    .rs_ready             (rs_ready[1])
  );

  dtc_slice u_slice_2 (
    .clk                  (clk),
    .rst_n                (rst_spine_n),
    .scan_en              (scan_en),
    .scan_in              (slice_scan[3]),
    .scan_out             (slice_scan[2]),
    .rq_lookup_valid      (rq_lookup_valid[2]),
    .rq_lookup_key        (rq_lookup_key[2]),
    .rq_lookup_tag        (rq_lookup_tag[2]),
    .rq_lookup_rseq       (rq_lookup_rseq[2]),
    .rq_lookup_ahead      (rq_lookup_ahead[2]),
    .rs_lookup_credit     (rs_lookup_credit[2]),
    .rq_begin_valid       (rq_begin_valid[2]),
    .rq_begin_key         (rq_begin_key[2]),
    .rq_begin_tag         (rq_begin_tag[2]),
    .rq_begin_seq         (rq_begin_seq[2]),
    .rs_begin_credit      (rs_begin_credit[2]),
    .rq_complete_valid    (rq_complete_valid[2]),
    .rq_complete_seq      (rq_complete_seq[2]),
    .rq_complete_ptr      (rq_complete_ptr[2]),
    .rq_complete_dup      (rq_complete_dup[2]),
    .rs_complete_credit   (rs_complete_credit[2]),
    .rq_fplookup_valid    (rq_fplookup_valid[2]),
    .rq_fplookup_set      (rq_fplookup_set[2]),
    .rq_fplookup_pfp      (rq_fplookup_pfp[2]),
    .rq_fplookup_seq      (rq_fplookup_seq[2]),
    .rs_fplookup_credit   (rs_fplookup_credit[2]),
    .rq_fpinsert_valid    (rq_fpinsert_valid[2]),
    .rq_fpinsert_set      (rq_fpinsert_set[2]),
    .rq_fpinsert_pfp      (rq_fpinsert_pfp[2]),
    .rq_fpinsert_ptr      (rq_fpinsert_ptr[2]),
    .rs_fpinsert_credit   (rs_fpinsert_credit[2]),
    .rq_walkword_valid    (rq_walkword_valid[2]),
    .rq_walkword_entry    (rq_walkword_entry[2]),
    .rq_walkword_word     (rq_walkword_word[2]),
    .rq_accepted_valid    (rq_accepted_valid[2]),
    .rq_accepted_entry    (rq_accepted_entry[2]),
    .rq_compare_valid     (rq_compare_valid[2]),
    .rq_compare_entry     (rq_compare_entry[2]),
    .rq_compare_match     (rq_compare_match[2]),
    .rq_compare_ptr       (rq_compare_ptr[2]),
    .rq_command_valid     (rq_command_valid[2]),
    .rq_command_op        (rq_command_op[2]),
    .rs_read_valid        (rs_read_valid[2]),
    .rs_read_ptr          (rs_read_ptr[2]),
    .rs_read_tag          (rs_read_tag[2]),
    .rs_read_unmapped     (rs_read_unmapped[2]),
    .rs_read_rseq         (rs_read_rseq[2]),
    .rs_read_late         (rs_read_late[2]),
    .rq_read_credit       (rq_read_credit[2]),
    .rq_read_late_credit  (rq_read_late_credit[2]),
    .rs_write_valid       (rs_write_valid[2]),
    .rs_write_ptr         (rs_write_ptr[2]),
    .rs_write_tag         (rs_write_tag[2]),
    .rs_write_dup         (rs_write_dup[2]),
    .rs_write_entry       (rs_write_entry[2]),
    .rq_write_credit      (rq_write_credit[2]),
    .rs_refcnt_valid      (rs_refcnt_valid[2]),
    .rs_refcnt_inc_valid  (rs_refcnt_inc_valid[2]),
    .rs_refcnt_inc_ptr    (rs_refcnt_inc_ptr[2]),
    .rs_refcnt_dec_valid  (rs_refcnt_dec_valid[2]),
    .rs_refcnt_dec_ptr    (rs_refcnt_dec_ptr[2]),
    .rq_refcnt_credit     (rq_refcnt_credit[2]),
    .rs_fpresult_valid    (rs_fpresult_valid[2]),
    .rs_fpresult_seq      (rs_fpresult_seq[2]),
    .rs_fpresult_hit      (rs_fpresult_hit[2]),
    .rs_fpresult_ptr      (rs_fpresult_ptr[2]),
    .rq_fpresult_credit   (rq_fpresult_credit[2]),
    .rs_walk_valid        (rs_walk_valid[2]),
    .rs_walk_entry        (rs_walk_entry[2]),
    .rs_walk_level2       (rs_walk_level2[2]),
    .rs_walk_write        (rs_walk_write[2]),
    .rs_walk_key          (rs_walk_key[2]),
    .rs_walk_base         (rs_walk_base[2]),
    .rs_walk_wdata        (rs_walk_wdata[2]),
    .rq_walk_credit       (rq_walk_credit[2]),
    .rs_done              (rs_done[2]),
    .rs_ready             (rs_ready[2])
  );

  dtc_slice u_slice_3 (
    .clk                  (clk),
    .rst_n                (rst_spine_n),
    .scan_en              (scan_en),
    .scan_in              (slice_scan[7]),
    .scan_out             (slice_scan[3]),
    .rq_lookup_valid      (rq_lookup_valid[3]),
    .rq_lookup_key        (rq_lookup_key[3]),
    .rq_lookup_tag        (rq_lookup_tag[3]),
    .rq_lookup_rseq       (rq_lookup_rseq[3]),
    .rq_lookup_ahead      (rq_lookup_ahead[3]),
    .rs_lookup_credit     (rs_lookup_credit[3]),
    .rq_begin_valid       (rq_begin_valid[3]),
    .rq_begin_key         (rq_begin_key[3]),
    .rq_begin_tag         (rq_begin_tag[3]),
    .rq_begin_seq         (rq_begin_seq[3]),
    .rs_begin_credit      (rs_begin_credit[3]),
    .rq_complete_valid    (rq_complete_valid[3]),
    .rq_complete_seq      (rq_complete_seq[3]),
    .rq_complete_ptr      (rq_complete_ptr[3]),
    .rq_complete_dup      (rq_complete_dup[3]),
    .rs_complete_credit   (rs_complete_credit[3]),
    .rq_fplookup_valid    (rq_fplookup_valid[3]),
    .rq_fplookup_set      (rq_fplookup_set[3]),
    .rq_fplookup_pfp      (rq_fplookup_pfp[3]),
    .rq_fplookup_seq      (rq_fplookup_seq[3]),
    .rs_fplookup_credit   (rs_fplookup_credit[3]),
    .rq_fpinsert_valid    (rq_fpinsert_valid[3]),
    .rq_fpinsert_set      (rq_fpinsert_set[3]),
    .rq_fpinsert_pfp      (rq_fpinsert_pfp[3]),
    .rq_fpinsert_ptr      (rq_fpinsert_ptr[3]),
    .rs_fpinsert_credit   (rs_fpinsert_credit[3]),
    .rq_walkword_valid    (rq_walkword_valid[3]),
    .rq_walkword_entry    (rq_walkword_entry[3]),
    .rq_walkword_word     (rq_walkword_word[3]),
    .rq_accepted_valid    (rq_accepted_valid[3]),
    .rq_accepted_entry    (rq_accepted_entry[3]),
    .rq_compare_valid     (rq_compare_valid[3]),
    .rq_compare_entry     (rq_compare_entry[3]),
    .rq_compare_match     (rq_compare_match[3]),
    .rq_compare_ptr       (rq_compare_ptr[3]),
    .rq_command_valid     (rq_command_valid[3]),
    .rq_command_op        (rq_command_op[3]),
    .rs_read_valid        (rs_read_valid[3]),
    .rs_read_ptr          (rs_read_ptr[3]),
    .rs_read_tag          (rs_read_tag[3]),
    .rs_read_unmapped     (rs_read_unmapped[3]),
    .rs_read_rseq         (rs_read_rseq[3]),
    .rs_read_late         (rs_read_late[3]),
    .rq_read_credit       (rq_read_credit[3]),
    .rq_read_late_credit  (rq_read_late_credit[3]),
    .rs_write_valid       (rs_write_valid[3]),
    .rs_write_ptr         (rs_write_ptr[3]),
    .rs_write_tag         (rs_write_tag[3]),
    .rs_write_dup         (rs_write_dup[3]),
    .rs_write_entry       (rs_write_entry[3]),
    .rq_write_credit      (rq_write_credit[3]),
    .rs_refcnt_valid      (rs_refcnt_valid[3]),
    .rs_refcnt_inc_valid  (rs_refcnt_inc_valid[3]),
    .rs_refcnt_inc_ptr    (rs_refcnt_inc_ptr[3]),
    .rs_refcnt_dec_valid  (rs_refcnt_dec_valid[3]),
    .rs_refcnt_dec_ptr    (rs_refcnt_dec_ptr[3]),
    .rq_refcnt_credit     (rq_refcnt_credit[3]),
    .rs_fpresult_valid    (rs_fpresult_valid[3]),
    .rs_fpresult_seq      (rs_fpresult_seq[3]),
    .rs_fpresult_hit      (rs_fpresult_hit[3]),
    .rs_fpresult_ptr      (rs_fpresult_ptr[3]),
    .rq_fpresult_credit   (rq_fpresult_credit[3]),
    .rs_walk_valid        (rs_walk_valid[3]),
    .rs_walk_entry        (rs_walk_entry[3]),
    .rs_walk_level2       (rs_walk_level2[3]),
    .rs_walk_write        (rs_walk_write[3]),
    .rs_walk_key          (rs_walk_key[3]),
    .rs_walk_base         (rs_walk_base[3]),
    .rs_walk_wdata        (rs_walk_wdata[3]),
    .rq_walk_credit       (rq_walk_credit[3]),
    .rs_done              (rs_done[3]),
    .rs_ready             (rs_ready[3])
  );

  dtc_slice u_slice_4 (
    .clk                  (clk),
    .rst_n                (rst_spine_n),
    .scan_en              (scan_en),
    .scan_in              (slice_scan[0]),
    .scan_out             (slice_scan[4]),
    .rq_lookup_valid      (rq_lookup_valid[4]),
    .rq_lookup_key        (rq_lookup_key[4]),
    .rq_lookup_tag        (rq_lookup_tag[4]),
    .rq_lookup_rseq       (rq_lookup_rseq[4]),
    .rq_lookup_ahead      (rq_lookup_ahead[4]),
    .rs_lookup_credit     (rs_lookup_credit[4]),
    .rq_begin_valid       (rq_begin_valid[4]),
    .rq_begin_key         (rq_begin_key[4]),
    .rq_begin_tag         (rq_begin_tag[4]),
    .rq_begin_seq         (rq_begin_seq[4]),
    .rs_begin_credit      (rs_begin_credit[4]),
    .rq_complete_valid    (rq_complete_valid[4]),
    .rq_complete_seq      (rq_complete_seq[4]),
    .rq_complete_ptr      (rq_complete_ptr[4]),
    .rq_complete_dup      (rq_complete_dup[4]),
    .rs_complete_credit   (rs_complete_credit[4]),
    .rq_fplookup_valid    (rq_fplookup_valid[4]),
    .rq_fplookup_set      (rq_fplookup_set[4]),
    .rq_fplookup_pfp      (rq_fplookup_pfp[4]),
    .rq_fplookup_seq      (rq_fplookup_seq[4]),
    .rs_fplookup_credit   (rs_fplookup_credit[4]),
    .rq_fpinsert_valid    (rq_fpinsert_valid[4]),
    .rq_fpinsert_set      (rq_fpinsert_set[4]),
    .rq_fpinsert_pfp      (rq_fpinsert_pfp[4]),
    .rq_fpinsert_ptr      (rq_fpinsert_ptr[4]),
    .rs_fpinsert_credit   (rs_fpinsert_credit[4]),
    .rq_walkword_valid    (rq_walkword_valid[4]),
    .rq_walkword_entry    (rq_walkword_entry[4]),
    .rq_walkword_word     (rq_walkword_word[4]),
    .rq_accepted_valid    (rq_accepted_valid[4]),
    .rq_accepted_entry    (rq_accepted_entry[4]),
    .rq_compare_valid     (rq_compare_valid[4]),
    .rq_compare_entry     (rq_compare_entry[4]),
    .rq_compare_match     (rq_compare_match[4]),
    .rq_compare_ptr       (rq_compare_ptr[4]),
    .rq_command_valid     (rq_command_valid[4]),
    .rq_command_op        (rq_command_op[4]),
    .rs_read_valid        (rs_read_valid[4]),
    .rs_read_ptr          (rs_read_ptr[4]),
    .rs_read_tag          (rs_read_tag[4]),
    .rs_read_unmapped     (rs_read_unmapped[4]),
    .rs_read_rseq         (rs_read_rseq[4]),
    .rs_read_late         (rs_read_late[4]),
    .rq_read_credit       (rq_read_credit[4]),
    .rq_read_late_credit  (rq_read_late_credit[4]),
    .rs_write_valid       (rs_write_valid[4]),
    .rs_write_ptr         (rs_write_ptr[4]),
    .rs_write_tag         (rs_write_tag[4]),
    .rs_write_dup         (rs_write_dup[4]),
    .rs_write_entry       (rs_write_entry[4]),
    .rq_write_credit      (rq_write_credit[4]),
    .rs_refcnt_valid      (rs_refcnt_valid[4]),
    .rs_refcnt_inc_valid  (rs_refcnt_inc_valid[4]),
    .rs_refcnt_inc_ptr    (rs_refcnt_inc_ptr[4]),
    .rs_refcnt_dec_valid  (rs_refcnt_dec_valid[4]),
    .rs_refcnt_dec_ptr    (rs_refcnt_dec_ptr[4]),
    .rq_refcnt_credit     (rq_refcnt_credit[4]),
    .rs_fpresult_valid    (rs_fpresult_valid[4]),
    .rs_fpresult_seq      (rs_fpresult_seq[4]),
    .rs_fpresult_hit      (rs_fpresult_hit[4]),
    .rs_fpresult_ptr      (rs_fpresult_ptr[4]),
    .rq_fpresult_credit   (rq_fpresult_credit[4]),
    .rs_walk_valid        (rs_walk_valid[4]),
    .rs_walk_entry        (rs_walk_entry[4]),
    .rs_walk_level2       (rs_walk_level2[4]),
    .rs_walk_write        (rs_walk_write[4]),
    .rs_walk_key          (rs_walk_key[4]),
    .rs_walk_base         (rs_walk_base[4]),
    .rs_walk_wdata        (rs_walk_wdata[4]),
    .rq_walk_credit       (rq_walk_credit[4]),
    .rs_done              (rs_done[4]),
    .rs_ready             (rs_ready[4])
  );

  dtc_slice u_slice_5 (
    .clk                  (clk),
    .rst_n                (rst_spine_n),
    .scan_en              (scan_en),
    .scan_in              (slice_scan[4]),
    .scan_out             (slice_scan[5]),
    .rq_lookup_valid      (rq_lookup_valid[5]),
    .rq_lookup_key        (rq_lookup_key[5]),
    .rq_lookup_tag        (rq_lookup_tag[5]),
    .rq_lookup_rseq       (rq_lookup_rseq[5]),
    .rq_lookup_ahead      (rq_lookup_ahead[5]),
    .rs_lookup_credit     (rs_lookup_credit[5]),
    .rq_begin_valid       (rq_begin_valid[5]),
    .rq_begin_key         (rq_begin_key[5]),
    .rq_begin_tag         (rq_begin_tag[5]),
    .rq_begin_seq         (rq_begin_seq[5]),
    .rs_begin_credit      (rs_begin_credit[5]),
    .rq_complete_valid    (rq_complete_valid[5]),
    .rq_complete_seq      (rq_complete_seq[5]),
    .rq_complete_ptr      (rq_complete_ptr[5]),
    .rq_complete_dup      (rq_complete_dup[5]),
    .rs_complete_credit   (rs_complete_credit[5]),
    .rq_fplookup_valid    (rq_fplookup_valid[5]),
    .rq_fplookup_set      (rq_fplookup_set[5]),
    .rq_fplookup_pfp      (rq_fplookup_pfp[5]),
    .rq_fplookup_seq      (rq_fplookup_seq[5]),
    .rs_fplookup_credit   (rs_fplookup_credit[5]),
    .rq_fpinsert_valid    (rq_fpinsert_valid[5]),
    .rq_fpinsert_set      (rq_fpinsert_set[5]),
    .rq_fpinsert_pfp      (rq_fpinsert_pfp[5]),
    .rq_fpinsert_ptr      (rq_fpinsert_ptr[5]),
    .rs_fpinsert_credit   (rs_fpinsert_credit[5]),
    .rq_walkword_valid    (rq_walkword_valid[5]),
    .rq_walkword_entry    (rq_walkword_entry[5]),
    .rq_walkword_word     (rq_walkword_word[5]),
    .rq_accepted_valid    (rq_accepted_valid[5]),
    .rq_accepted_entry    (rq_accepted_entry[5]),
    .rq_compare_valid     (rq_compare_valid[5]),
    .rq_compare_entry     (rq_compare_entry[5]),
    .rq_compare_match     (rq_compare_match[5]),
    .rq_compare_ptr       (rq_compare_ptr[5]),
    .rq_command_valid     (rq_command_valid[5]),
    .rq_command_op        (rq_command_op[5]),
    .rs_read_valid        (rs_read_valid[5]),
    .rs_read_ptr          (rs_read_ptr[5]),
    .rs_read_tag          (rs_read_tag[5]),
    .rs_read_unmapped     (rs_read_unmapped[5]),
    .rs_read_rseq         (rs_read_rseq[5]),
    .rs_read_late         (rs_read_late[5]),
    .rq_read_credit       (rq_read_credit[5]),
    .rq_read_late_credit  (rq_read_late_credit[5]),
    .rs_write_valid       (rs_write_valid[5]),
    .rs_write_ptr         (rs_write_ptr[5]),
    .rs_write_tag         (rs_write_tag[5]),
    .rs_write_dup         (rs_write_dup[5]),
    .rs_write_entry       (rs_write_entry[5]),
    .rq_write_credit      (rq_write_credit[5]),
    .rs_refcnt_valid      (rs_refcnt_valid[5]),
    .rs_refcnt_inc_valid  (rs_refcnt_inc_valid[5]),
    .rs_refcnt_inc_ptr    (rs_refcnt_inc_ptr[5]),
    .rs_refcnt_dec_valid  (rs_refcnt_dec_valid[5]),
    .rs_refcnt_dec_ptr    (rs_refcnt_dec_ptr[5]),
    .rq_refcnt_credit     (rq_refcnt_credit[5]),
    .rs_fpresult_valid    (rs_fpresult_valid[5]),
    .rs_fpresult_seq      (rs_fpresult_seq[5]),
    .rs_fpresult_hit      (rs_fpresult_hit[5]),
    .rs_fpresult_ptr      (rs_fpresult_ptr[5]),
    .rq_fpresult_credit   (rq_fpresult_credit[5]),
    .rs_walk_valid        (rs_walk_valid[5]),
    .rs_walk_entry        (rs_walk_entry[5]),
    .rs_walk_level2       (rs_walk_level2[5]),
    .rs_walk_write        (rs_walk_write[5]),
    .rs_walk_key          (rs_walk_key[5]),
    .rs_walk_base         (rs_walk_base[5]),
    .rs_walk_wdata        (rs_walk_wdata[5]),
    .rq_walk_credit       (rq_walk_credit[5]),
    .rs_done              (rs_done[5]),
    .rs_ready             (rs_ready[5])
  );

  dtc_slice u_slice_6 (
    .clk                  (clk),
    .rst_n                (rst_spine_n),
    .scan_en              (scan_en),
    .scan_in              (slice_scan[5]),
    .scan_out             (slice_scan[6]),
    .rq_lookup_valid      (rq_lookup_valid[6]),
    .rq_lookup_key        (rq_lookup_key[6]),
    .rq_lookup_tag        (rq_lookup_tag[6]),
    .rq_lookup_rseq       (rq_lookup_rseq[6]),
    .rq_lookup_ahead      (rq_lookup_ahead[6]),
    .rs_lookup_credit     (rs_lookup_credit[6]),
    .rq_begin_valid       (rq_begin_valid[6]),
    .rq_begin_key         (rq_begin_key[6]),
    .rq_begin_tag         (rq_begin_tag[6]),
    .rq_begin_seq         (rq_begin_seq[6]),
    .rs_begin_credit      (rs_begin_credit[6]),
    .rq_complete_valid    (rq_complete_valid[6]),
    .rq_complete_seq      (rq_complete_seq[6]),
    .rq_complete_ptr      (rq_complete_ptr[6]),
    .rq_complete_dup      (rq_complete_dup[6]),
    .rs_complete_credit   (rs_complete_credit[6]),
    .rq_fplookup_valid    (rq_fplookup_valid[6]),
    .rq_fplookup_set      (rq_fplookup_set[6]),
    .rq_fplookup_pfp      (rq_fplookup_pfp[6]),
    .rq_fplookup_seq      (rq_fplookup_seq[6]),
    .rs_fplookup_credit   (rs_fplookup_credit[6]),
    .rq_fpinsert_valid    (rq_fpinsert_valid[6]),
    .rq_fpinsert_set      (rq_fpinsert_set[6]),
    .rq_fpinsert_pfp      (rq_fpinsert_pfp[6]),
    .rq_fpinsert_ptr      (rq_fpinsert_ptr[6]),
    .rs_fpinsert_credit   (rs_fpinsert_credit[6]),
    .rq_walkword_valid    (rq_walkword_valid[6]),
    .rq_walkword_entry    (rq_walkword_entry[6]),
    .rq_walkword_word     (rq_walkword_word[6]),
    .rq_accepted_valid    (rq_accepted_valid[6]),
    .rq_accepted_entry    (rq_accepted_entry[6]),
    .rq_compare_valid     (rq_compare_valid[6]),
    .rq_compare_entry     (rq_compare_entry[6]),
    .rq_compare_match     (rq_compare_match[6]),
    .rq_compare_ptr       (rq_compare_ptr[6]),
    .rq_command_valid     (rq_command_valid[6]),
    .rq_command_op        (rq_command_op[6]),
    .rs_read_valid        (rs_read_valid[6]),
    .rs_read_ptr          (rs_read_ptr[6]),
    .rs_read_tag          (rs_read_tag[6]),
    .rs_read_unmapped     (rs_read_unmapped[6]),
    .rs_read_rseq         (rs_read_rseq[6]),
    .rs_read_late         (rs_read_late[6]),
    .rq_read_credit       (rq_read_credit[6]),
    .rq_read_late_credit  (rq_read_late_credit[6]),
    .rs_write_valid       (rs_write_valid[6]),
    .rs_write_ptr         (rs_write_ptr[6]),
    .rs_write_tag         (rs_write_tag[6]),
    .rs_write_dup         (rs_write_dup[6]),
    .rs_write_entry       (rs_write_entry[6]),
    .rq_write_credit      (rq_write_credit[6]),
    .rs_refcnt_valid      (rs_refcnt_valid[6]),
    .rs_refcnt_inc_valid  (rs_refcnt_inc_valid[6]),
    .rs_refcnt_inc_ptr    (rs_refcnt_inc_ptr[6]),
    .rs_refcnt_dec_valid  (rs_refcnt_dec_valid[6]),
    .rs_refcnt_dec_ptr    (rs_refcnt_dec_ptr[6]),
    .rq_refcnt_credit     (rq_refcnt_credit[6]),
    .rs_fpresult_valid    (rs_fpresult_valid[6]),
    .rs_fpresult_seq      (rs_fpresult_seq[6]),
    .rs_fpresult_hit      (rs_fpresult_hit[6]),
    .rs_fpresult_ptr      (rs_fpresult_ptr[6]),
    .rq_fpresult_credit   (rq_fpresult_credit[6]),
    .rs_walk_valid        (rs_walk_valid[6]),
    .rs_walk_entry        (rs_walk_entry[6]),
    .rs_walk_level2       (rs_walk_level2[6]),
    .rs_walk_write        (rs_walk_write[6]),
    .rs_walk_key          (rs_walk_key[6]),
    .rs_walk_base         (rs_walk_base[6]),
    .rs_walk_wdata        (rs_walk_wdata[6]),
    .rq_walk_credit       (rq_walk_credit[6]),
    .rs_done              (rs_done[6]),
    .rs_ready             (rs_ready[6])
  );

  dtc_slice u_slice_7 (
    .clk                  (clk),
    .rst_n                (rst_spine_n),
    .scan_en              (scan_en),
    .scan_in              (slice_scan[6]),
    .scan_out             (slice_scan[7]),
    .rq_lookup_valid      (rq_lookup_valid[7]),
    .rq_lookup_key        (rq_lookup_key[7]),
    .rq_lookup_tag        (rq_lookup_tag[7]),
    .rq_lookup_rseq       (rq_lookup_rseq[7]),
    .rq_lookup_ahead      (rq_lookup_ahead[7]),
    .rs_lookup_credit     (rs_lookup_credit[7]),
    .rq_begin_valid       (rq_begin_valid[7]),
    .rq_begin_key         (rq_begin_key[7]),
    .rq_begin_tag         (rq_begin_tag[7]),
    .rq_begin_seq         (rq_begin_seq[7]),
    .rs_begin_credit      (rs_begin_credit[7]),
    .rq_complete_valid    (rq_complete_valid[7]),
    .rq_complete_seq      (rq_complete_seq[7]),
    .rq_complete_ptr      (rq_complete_ptr[7]),
    .rq_complete_dup      (rq_complete_dup[7]),
    .rs_complete_credit   (rs_complete_credit[7]),
    .rq_fplookup_valid    (rq_fplookup_valid[7]),
    .rq_fplookup_set      (rq_fplookup_set[7]),
    .rq_fplookup_pfp      (rq_fplookup_pfp[7]),
    .rq_fplookup_seq      (rq_fplookup_seq[7]),
    .rs_fplookup_credit   (rs_fplookup_credit[7]),
    .rq_fpinsert_valid    (rq_fpinsert_valid[7]),
    .rq_fpinsert_set      (rq_fpinsert_set[7]),
    .rq_fpinsert_pfp      (rq_fpinsert_pfp[7]),
    .rq_fpinsert_ptr      (rq_fpinsert_ptr[7]),
    .rs_fpinsert_credit   (rs_fpinsert_credit[7]),
    .rq_walkword_valid    (rq_walkword_valid[7]),
    .rq_walkword_entry    (rq_walkword_entry[7]),
    .rq_walkword_word     (rq_walkword_word[7]),
    .rq_accepted_valid    (rq_accepted_valid[7]),
    .rq_accepted_entry    (rq_accepted_entry[7]),
    .rq_compare_valid     (rq_compare_valid[7]),
    .rq_compare_entry     (rq_compare_entry[7]),
    .rq_compare_match     (rq_compare_match[7]),
    .rq_compare_ptr       (rq_compare_ptr[7]),
    .rq_command_valid     (rq_command_valid[7]),
    .rq_command_op        (rq_command_op[7]),
    .rs_read_valid        (rs_read_valid[7]),
    .rs_read_ptr          (rs_read_ptr[7]),
    .rs_read_tag          (rs_read_tag[7]),
    .rs_read_unmapped     (rs_read_unmapped[7]),
    .rs_read_rseq         (rs_read_rseq[7]),
    .rs_read_late         (rs_read_late[7]),
    .rq_read_credit       (rq_read_credit[7]),
    .rq_read_late_credit  (rq_read_late_credit[7]),
    .rs_write_valid       (rs_write_valid[7]),
    .rs_write_ptr         (rs_write_ptr[7]),
    .rs_write_tag         (rs_write_tag[7]),
    .rs_write_dup         (rs_write_dup[7]),
    .rs_write_entry       (rs_write_entry[7]),
    .rq_write_credit      (rq_write_credit[7]),
    .rs_refcnt_valid      (rs_refcnt_valid[7]),
    .rs_refcnt_inc_valid  (rs_refcnt_inc_valid[7]),
    .rs_refcnt_inc_ptr    (rs_refcnt_inc_ptr[7]),
    .rs_refcnt_dec_valid  (rs_refcnt_dec_valid[7]),
    .rs_refcnt_dec_ptr    (rs_refcnt_dec_ptr[7]),
    .rq_refcnt_credit     (rq_refcnt_credit[7]),
    .rs_fpresult_valid    (rs_fpresult_valid[7]),
    .rs_fpresult_seq      (rs_fpresult_seq[7]),
    .rs_fpresult_hit      (rs_fpresult_hit[7]),
    .rs_fpresult_ptr      (rs_fpresult_ptr[7]),
    .rq_fpresult_credit   (rq_fpresult_credit[7]),
    .rs_walk_valid        (rs_walk_valid[7]),
    .rs_walk_entry        (rs_walk_entry[7]),
    .rs_walk_level2       (rs_walk_level2[7]),
    .rs_walk_write        (rs_walk_write[7]),
    .rs_walk_key          (rs_walk_key[7]),
    .rs_walk_base         (rs_walk_base[7]),
    .rs_walk_wdata        (rs_walk_wdata[7]),
    .rq_walk_credit       (rq_walk_credit[7]),
    .rs_done              (rs_done[7]),
    .rs_ready             (rs_ready[7])
  );

  // Chain 4 (pclk) is stitched by the flow. scan_mode drives no logic: the
  // shift constraints hold it high beside scan_en.
  logic unused_scan;

  assign unused_scan   = scan_in[4] ^ scan_mode;
  assign scan_out[3:0] = slice_scan[2];
  assign scan_out[4]   = 1'b0;

endmodule
