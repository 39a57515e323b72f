// ============================================================================
// dtc_router.sv  Request taps, credits and response chains of the slices
// ============================================================================
module dtc_router
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // --------------------------------------------------------------------------
  // Request sources
  // --------------------------------------------------------------------------
  input  logic                lookup_send,
  input  logic [SLICE_W-1:0]  lookup_slice,
  input  logic [KEY_W-1:0]    lookup_key,
  input  logic [TAG_W-1:0]    lookup_tag,
  input  logic [RSEQ_W-1:0]   lookup_rseq,
  input  logic [AHEAD_W-1:0]  lookup_ahead,
  output logic [SLICES-1:0]   lookup_ok,

  input  logic                begin_send,
  input  logic [SLICE_W-1:0]  begin_slice,
  input  logic [KEY_W-1:0]    begin_key,
  input  logic [TAG_W-1:0]    begin_tag,
  input  logic [SEQ_W-1:0]    begin_seq,
  output logic [SLICES-1:0]   begin_ok,

  input  logic                fplookup_send,
  input  logic [SLICE_W-1:0]  fplookup_slice,
  input  logic [SET_W-1:0]    fplookup_set,
  input  logic [PFP_W-1:0]    fplookup_pfp,
  input  logic [SEQ_W-1:0]    fplookup_seq,
  output logic [SLICES-1:0]   fplookup_ok,

  input  logic                complete_send,
  input  logic [SLICE_W-1:0]  complete_slice,
  input  logic [SEQ_W-1:0]    complete_seq,
  input  logic [PTR_W-1:0]    complete_ptr,
  input  logic                complete_dup,
  output logic [SLICES-1:0]   complete_ok,

  input  logic                fpinsert_send,
  input  logic [SLICE_W-1:0]  fpinsert_slice,
  input  logic [SET_W-1:0]    fpinsert_set,
  input  logic [PFP_W-1:0]    fpinsert_pfp,
  input  logic [PTR_W-1:0]    fpinsert_ptr,
  output logic [SLICES-1:0]   fpinsert_ok,

  // Registered in the east block
  input  logic                walkword_valid,
  input  logic [SLICE_W-1:0]  walkword_slice,
  input  logic [ENTRY_W-1:0]  walkword_entry,
  input  logic [PTR_W-1:0]    walkword_word,
  input  logic                accepted_valid,
  input  logic [SLICE_W-1:0]  accepted_slice,
  input  logic [ENTRY_W-1:0]  accepted_entry,
  input  logic                compare_valid,
  input  logic [SLICE_W-1:0]  compare_slice,
  input  logic [ENTRY_W-1:0]  compare_entry,
  input  logic                compare_match,
  output logic                compare_credit,

  // Fresh pointer of a failed compare
  input  logic                alloc_has_one,
  input  logic [PTR_W-1:0]    alloc_compare_ptr,
  output logic                alloc_compare_take,
  output logic                compare_pointer_wait,
  output logic                compare_done,
  output logic                compare_done_match,

  input  logic                command_send,
  input  logic [1:0]          command_op,

  // --------------------------------------------------------------------------
  // Slice request ports
  // --------------------------------------------------------------------------
  output logic                rq_lookup_valid    [SLICES],
  output logic [KEY_W-1:0]    rq_lookup_key      [SLICES],
  output logic [TAG_W-1:0]    rq_lookup_tag      [SLICES],
  output logic [RSEQ_W-1:0]   rq_lookup_rseq     [SLICES],
  output logic [AHEAD_W-1:0]  rq_lookup_ahead    [SLICES],
  input  logic                rs_lookup_credit   [SLICES],
  output logic                rq_begin_valid     [SLICES],
  output logic [KEY_W-1:0]    rq_begin_key       [SLICES],
  output logic [TAG_W-1:0]    rq_begin_tag       [SLICES],
  output logic [SEQ_W-1:0]    rq_begin_seq       [SLICES],
  input  logic                rs_begin_credit    [SLICES],
  output logic                rq_complete_valid  [SLICES],
  output logic [SEQ_W-1:0]    rq_complete_seq    [SLICES],
  output logic [PTR_W-1:0]    rq_complete_ptr    [SLICES],
  output logic                rq_complete_dup    [SLICES],
  input  logic                rs_complete_credit [SLICES],
  output logic                rq_fplookup_valid  [SLICES],
  output logic [SET_W-1:0]    rq_fplookup_set    [SLICES],
  output logic [PFP_W-1:0]    rq_fplookup_pfp    [SLICES],
  output logic [SEQ_W-1:0]    rq_fplookup_seq    [SLICES],
  input  logic                rs_fplookup_credit [SLICES],
  output logic                rq_fpinsert_valid  [SLICES],
  output logic [SET_W-1:0]    rq_fpinsert_set    [SLICES],
  output logic [PFP_W-1:0]    rq_fpinsert_pfp    [SLICES],
  output logic [PTR_W-1:0]    rq_fpinsert_ptr    [SLICES],
  input  logic                rs_fpinsert_credit [SLICES],
  output logic                rq_walkword_valid  [SLICES],
  output logic [ENTRY_W-1:0]  rq_walkword_entry  [SLICES],
  output logic [PTR_W-1:0]    rq_walkword_word   [SLICES],
  output logic                rq_accepted_valid  [SLICES],
  output logic [ENTRY_W-1:0]  rq_accepted_entry  [SLICES],
  output logic                rq_compare_valid   [SLICES],
  output logic [ENTRY_W-1:0]  rq_compare_entry   [SLICES],
  output logic                rq_compare_match   [SLICES],
  output logic [PTR_W-1:0]    rq_compare_ptr     [SLICES],
  output logic                rq_command_valid   [SLICES],
  output logic [1:0]          rq_command_op      [SLICES],

  // --------------------------------------------------------------------------
  // Slice response ports
  // --------------------------------------------------------------------------
  input  logic                rs_write_valid     [SLICES],
  input  logic [PTR_W-1:0]    rs_write_ptr       [SLICES],
  input  logic [TAG_W-1:0]    rs_write_tag       [SLICES],
  input  logic                rs_write_dup       [SLICES],
  input  logic [ENTRY_W-1:0]  rs_write_entry     [SLICES],
  output logic                rq_write_credit    [SLICES],
  input  logic                rs_refcnt_valid    [SLICES],
  input  logic                rs_refcnt_inc_valid [SLICES],
  input  logic [PTR_W-1:0]    rs_refcnt_inc_ptr  [SLICES],
  input  logic                rs_refcnt_dec_valid [SLICES],
  input  logic [PTR_W-1:0]    rs_refcnt_dec_ptr  [SLICES],
  output logic                rq_refcnt_credit   [SLICES],
  input  logic                rs_fpresult_valid  [SLICES],
  input  logic [SEQ_W-1:0]    rs_fpresult_seq    [SLICES],
  input  logic                rs_fpresult_hit    [SLICES],
  input  logic [PTR_W-1:0]    rs_fpresult_ptr    [SLICES],
  output logic                rq_fpresult_credit [SLICES],
  input  logic                rs_done            [SLICES],
  input  logic                rs_ready           [SLICES],

  // --------------------------------------------------------------------------
  // Response chains to the east block and the reorder buffer
  // --------------------------------------------------------------------------
  output logic                write_valid,
  output logic [SLICE_W-1:0]  write_slice,
  output logic [PTR_W-1:0]    write_ptr,
  output logic [TAG_W-1:0]    write_tag,
  output logic                write_dup,
  output logic [ENTRY_W-1:0]  write_entry,
  input  logic                write_stop,
  output logic                refcnt_valid,
  output logic                refcnt_inc_valid,
  output logic [PTR_W-1:0]    refcnt_inc_ptr,
  output logic                refcnt_dec_valid,
  output logic [PTR_W-1:0]    refcnt_dec_ptr,
  input  logic                refcnt_stop,
  output logic                fpresult_west_valid,
  output logic [SLICE_W-1:0]  fpresult_west_slice,
  output logic [SEQ_W-1:0]    fpresult_west_seq,
  output logic                fpresult_west_hit,
  output logic [PTR_W-1:0]    fpresult_west_ptr,
  output logic                fpresult_east_valid,
  output logic [SLICE_W-1:0]  fpresult_east_slice,
  output logic [SEQ_W-1:0]    fpresult_east_seq,
  output logic                fpresult_east_hit,
  output logic [PTR_W-1:0]    fpresult_east_ptr,

  // Command done pulses and initialization levels, per slice
  output logic [SLICES-1:0]   slice_done,
  output logic [SLICES-1:0]   slice_ready
);

  localparam int COLUMNS = SLICES / 2;

  // ==========================================================================
  // Request taps, one register set per column
  // ==========================================================================
  // Valids are kept per slice. Payloads are loaded every cycle and shared by
  // the two slices of a column.
  logic [KEY_W-1:0]   lookup_key_tap   [COLUMNS];
  logic [TAG_W-1:0]   lookup_tag_tap   [COLUMNS];
  logic [RSEQ_W-1:0]  lookup_rseq_tap  [COLUMNS];
  logic [AHEAD_W-1:0] lookup_ahead_tap [COLUMNS];
  logic [KEY_W-1:0]   begin_key_tap    [COLUMNS];
  logic [TAG_W-1:0]   begin_tag_tap    [COLUMNS];
  logic [SEQ_W-1:0]   begin_seq_tap    [COLUMNS];
  logic [SEQ_W-1:0]   complete_seq_tap [COLUMNS];
  logic [PTR_W-1:0]   complete_ptr_tap [COLUMNS];
  logic               complete_dup_tap [COLUMNS];
  logic [SET_W-1:0]   fplookup_set_tap [COLUMNS];
  logic [PFP_W-1:0]   fplookup_pfp_tap [COLUMNS];
  logic [SEQ_W-1:0]   fplookup_seq_tap [COLUMNS];
  logic [SET_W-1:0]   fpinsert_set_tap [COLUMNS];
  logic [PFP_W-1:0]   fpinsert_pfp_tap [COLUMNS];
  logic [PTR_W-1:0]   fpinsert_ptr_tap [COLUMNS];
  logic [ENTRY_W-1:0] walkword_entry_tap [COLUMNS];
  logic [PTR_W-1:0]   walkword_word_tap  [COLUMNS];
  logic [ENTRY_W-1:0] accepted_entry_tap [COLUMNS];
  logic [ENTRY_W-1:0] compare_entry_tap  [COLUMNS];
  logic               compare_match_tap  [COLUMNS];
  logic [PTR_W-1:0]   compare_ptr_tap    [COLUMNS];
  logic [1:0]         command_op_tap     [COLUMNS];

  // Relays between the east block and the spine
  logic               walkword_relay_valid;
  logic [SLICE_W-1:0] walkword_relay_slice;
  logic [ENTRY_W-1:0] walkword_relay_entry;
  logic [PTR_W-1:0]   walkword_relay_word;
  logic               accepted_relay_valid;
  logic [SLICE_W-1:0] accepted_relay_slice;
  logic [ENTRY_W-1:0] accepted_relay_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walkword_relay_valid <= 1'b0;
      accepted_relay_valid <= 1'b0;
    end else begin
      walkword_relay_valid <= walkword_valid;
      accepted_relay_valid <= accepted_valid;
    end
  end

  always_ff @(posedge clk) begin
    walkword_relay_slice <= walkword_slice;
    walkword_relay_entry <= walkword_entry;
    walkword_relay_word  <= walkword_word;
    accepted_relay_slice <= accepted_slice;
    accepted_relay_entry <= accepted_entry;
  end

  // ==========================================================================
  // Compare relay with a fresh pointer for a failed compare
  // ==========================================================================
  localparam int COMPARE_DEPTH = 4;
  localparam int COMPARE_W     = SLICE_W + ENTRY_W + 1;

  logic                 compare_pop;
  logic [COMPARE_W-1:0] compare_head;
  logic                 compare_empty;
  logic                 compare_full;
  logic [$clog2(COMPARE_DEPTH+1)-1:0] compare_count;
  logic [SLICE_W-1:0]   compare_head_slice;
  logic [ENTRY_W-1:0]   compare_head_entry;
  logic                 compare_head_match;

  dtc_fifo #(
    .WIDTH (COMPARE_W),
    .DEPTH (COMPARE_DEPTH)
  ) u_compare_relay (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (compare_valid),
    .push_data ({compare_slice, compare_entry, compare_match}),
    .pop       (compare_pop),
    .pop_data  (compare_head),
    .empty     (compare_empty),
    .full      (compare_full),
    .count     (compare_count)
  );

  assign compare_head_slice = compare_head[COMPARE_W-1 -: SLICE_W];
  assign compare_head_entry = compare_head[1 +: ENTRY_W];
  assign compare_head_match = compare_head[0];

  assign compare_pop        = !compare_empty & (compare_head_match | alloc_has_one);
  assign alloc_compare_take = compare_pop & !compare_head_match;
  assign compare_pointer_wait = !compare_empty & !compare_head_match & !alloc_has_one;
  assign compare_done       = compare_pop;
  assign compare_done_match = compare_head_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_credit <= 1'b0;
    end else begin
      compare_credit <= compare_pop;
    end
  end

  // ==========================================================================
  // Tap registers
  // ==========================================================================
  for (genvar s = 0; s < SLICES; s++) begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rq_lookup_valid[s]   <= 1'b0;
        rq_begin_valid[s]    <= 1'b0;
        rq_complete_valid[s] <= 1'b0;
        rq_fplookup_valid[s] <= 1'b0;
        rq_fpinsert_valid[s] <= 1'b0;
        rq_walkword_valid[s] <= 1'b0;
        rq_accepted_valid[s] <= 1'b0;
        rq_compare_valid[s]  <= 1'b0;
        rq_command_valid[s]  <= 1'b0;
      end else begin
        rq_lookup_valid[s]   <= lookup_send & (lookup_slice == SLICE_W'(s));
        rq_begin_valid[s]    <= begin_send & (begin_slice == SLICE_W'(s));
        rq_complete_valid[s] <= complete_send & (complete_slice == SLICE_W'(s));
        rq_fplookup_valid[s] <= fplookup_send & (fplookup_slice == SLICE_W'(s));
        rq_fpinsert_valid[s] <= fpinsert_send & (fpinsert_slice == SLICE_W'(s));
        rq_walkword_valid[s] <= walkword_relay_valid & (walkword_relay_slice == SLICE_W'(s));
        rq_accepted_valid[s] <= accepted_relay_valid & (accepted_relay_slice == SLICE_W'(s));
        rq_compare_valid[s]  <= compare_pop & (compare_head_slice == SLICE_W'(s));
        rq_command_valid[s]  <= command_send;
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_tap
    always_ff @(posedge clk) begin
      lookup_key_tap[c]     <= lookup_key;
      lookup_tag_tap[c]     <= lookup_tag;
      lookup_rseq_tap[c]    <= lookup_rseq;
      lookup_ahead_tap[c]   <= lookup_ahead;
      begin_key_tap[c]      <= begin_key;
      begin_tag_tap[c]      <= begin_tag;
      begin_seq_tap[c]      <= begin_seq;
      complete_seq_tap[c]   <= complete_seq;
      complete_ptr_tap[c]   <= complete_ptr;
      complete_dup_tap[c]   <= complete_dup;
      fplookup_set_tap[c]   <= fplookup_set;
      fplookup_pfp_tap[c]   <= fplookup_pfp;
      fplookup_seq_tap[c]   <= fplookup_seq;
      fpinsert_set_tap[c]   <= fpinsert_set;
      fpinsert_pfp_tap[c]   <= fpinsert_pfp;
      fpinsert_ptr_tap[c]   <= fpinsert_ptr;
      walkword_entry_tap[c] <= walkword_relay_entry;
      walkword_word_tap[c]  <= walkword_relay_word;
      accepted_entry_tap[c] <= accepted_relay_entry;
      compare_entry_tap[c]  <= compare_head_entry;
      compare_match_tap[c]  <= compare_head_match;
      compare_ptr_tap[c]    <= alloc_compare_ptr;
      command_op_tap[c]     <= command_op;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_payload
    assign rq_lookup_key[s]     = lookup_key_tap[s % COLUMNS];
    assign rq_lookup_tag[s]     = lookup_tag_tap[s % COLUMNS];
    assign rq_lookup_rseq[s]    = lookup_rseq_tap[s % COLUMNS];
    assign rq_lookup_ahead[s]   = lookup_ahead_tap[s % COLUMNS];
    assign rq_begin_key[s]      = begin_key_tap[s % COLUMNS];
    assign rq_begin_tag[s]      = begin_tag_tap[s % COLUMNS];
    assign rq_begin_seq[s]      = begin_seq_tap[s % COLUMNS];
    assign rq_complete_seq[s]   = complete_seq_tap[s % COLUMNS];
    assign rq_complete_ptr[s]   = complete_ptr_tap[s % COLUMNS];
    assign rq_complete_dup[s]   = complete_dup_tap[s % COLUMNS];
    assign rq_fplookup_set[s]   = fplookup_set_tap[s % COLUMNS];
    assign rq_fplookup_pfp[s]   = fplookup_pfp_tap[s % COLUMNS];
    assign rq_fplookup_seq[s]   = fplookup_seq_tap[s % COLUMNS];
    assign rq_fpinsert_set[s]   = fpinsert_set_tap[s % COLUMNS];
    assign rq_fpinsert_pfp[s]   = fpinsert_pfp_tap[s % COLUMNS];
    assign rq_fpinsert_ptr[s]   = fpinsert_ptr_tap[s % COLUMNS];
    assign rq_walkword_entry[s] = walkword_entry_tap[s % COLUMNS];
    assign rq_walkword_word[s]  = walkword_word_tap[s % COLUMNS];
    assign rq_accepted_entry[s] = accepted_entry_tap[s % COLUMNS];
    assign rq_compare_entry[s]  = compare_entry_tap[s % COLUMNS];
    assign rq_compare_match[s]  = compare_match_tap[s % COLUMNS];
    assign rq_compare_ptr[s]    = compare_ptr_tap[s % COLUMNS];
    assign rq_command_op[s]     = command_op_tap[s % COLUMNS];
  end

  // ==========================================================================
  // Request credits
  // ==========================================================================
  // Returned credits pass a tap register and a relay register, so no wire
  // from a far column reaches a counter in one cycle.
  localparam int CHANNELS = 5;
  localparam int LOOKUP   = 0;
  localparam int BEGIN    = 1;
  localparam int FPLOOKUP = 2;
  localparam int COMPLETE = 3;
  localparam int FPINSERT = 4;

  logic [SLICES-1:0] credit_send     [CHANNELS];
  logic [SLICES-1:0] credit_return   [CHANNELS];
  logic [SLICES-1:0] credit_tap      [CHANNELS];
  logic [SLICES-1:0] credit_relay    [CHANNELS];
  logic [SLICES-1:0] credit_ok       [CHANNELS];

  for (genvar s = 0; s < SLICES; s++) begin : g_credit_wires
    assign credit_send[LOOKUP][s]   = lookup_send & (lookup_slice == SLICE_W'(s));
    assign credit_send[BEGIN][s]    = begin_send & (begin_slice == SLICE_W'(s));
    assign credit_send[FPLOOKUP][s] = fplookup_send & (fplookup_slice == SLICE_W'(s));
    assign credit_send[COMPLETE][s] = complete_send & (complete_slice == SLICE_W'(s));
    assign credit_send[FPINSERT][s] = fpinsert_send & (fpinsert_slice == SLICE_W'(s));

    assign credit_return[LOOKUP][s]   = rs_lookup_credit[s];
    assign credit_return[BEGIN][s]    = rs_begin_credit[s];
    assign credit_return[FPLOOKUP][s] = rs_fplookup_credit[s];
    assign credit_return[COMPLETE][s] = rs_complete_credit[s];
    assign credit_return[FPINSERT][s] = rs_fpinsert_credit[s];
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    localparam int CREDITS = (ch == LOOKUP)   ? LOOKUP_CREDITS :
                             (ch == BEGIN)    ? BEGIN_CREDITS :
                             (ch == FPLOOKUP) ? FPLOOKUP_CREDITS :
                             (ch == COMPLETE) ? COMPLETE_CREDITS : FPINSERT_CREDITS;
    localparam int CREDIT_W = $clog2(CREDITS + 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_tap[ch]   <= '0;
        credit_relay[ch] <= '0;
      end else begin
        credit_tap[ch]   <= credit_return[ch];
        credit_relay[ch] <= credit_tap[ch];
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_counter
      logic [CREDIT_W-1:0] count;
      logic [CREDIT_W-1:0] count_next;

      assign count_next = count - CREDIT_W'(credit_send[ch][s]) + CREDIT_W'(credit_relay[ch][s]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count             <= CREDIT_W'(CREDITS);
          credit_ok[ch][s]  <= 1'b1;
        end else begin
          count             <= count_next;
          credit_ok[ch][s]  <= count_next != '0;
        end
      end

      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(credit_send[ch][s] & !credit_ok[ch][s])) else $error("channel %0d sent to slice %0d without a credit", ch, s);
          assert (count <= CREDIT_W'(CREDITS)) else $error("channel %0d slice %0d holds more credits than slots", ch, s);
        end
      end
    end
  end

  assign lookup_ok   = credit_ok[LOOKUP];
  assign begin_ok    = credit_ok[BEGIN];
  assign fplookup_ok = credit_ok[FPLOOKUP];
  assign complete_ok = credit_ok[COMPLETE];
  assign fpinsert_ok = credit_ok[FPINSERT];

  // ==========================================================================
  // Done and ready
  // ==========================================================================
  logic [SLICES-1:0] done_tap;
  logic [SLICES-1:0] ready_tap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_tap    <= '0;
      ready_tap   <= '0;
      slice_done  <= '0;
      slice_ready <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        done_tap[s]  <= rs_done[s];
        ready_tap[s] <= rs_ready[s];
      end
      slice_done  <= done_tap;
      slice_ready <= ready_tap;
    end
  end

  // ==========================================================================
  // Response chains
  // ==========================================================================
  // Sources are listed from the far end, columns 0 to 3 for the chains to
  // the east block and each half of the spine for the FP results.
  localparam int WRITE_W    = PTR_W + TAG_W + 1 + ENTRY_W;
  localparam int REFCNT_W   = 2 * PTR_W + 2;
  localparam int FPRESULT_W = SEQ_W + 1 + PTR_W;
  localparam int HALF       = COLUMNS / 2;

  logic                   write_in_valid   [SLICES];
  logic [WRITE_W-1:0]     write_in_data    [SLICES];
  logic                   write_credit     [SLICES];
  logic [WRITE_W-1:0]     write_out_data;
  logic [SLICE_W-1:0]     write_out_source;
  logic                   refcnt_in_valid  [SLICES];
  logic [REFCNT_W-1:0]    refcnt_in_data   [SLICES];
  logic                   refcnt_credit    [SLICES];
  logic [REFCNT_W-1:0]    refcnt_out_data;
  logic [SLICE_W-1:0]     refcnt_out_source;
  logic                   unused_refcnt_source;
  logic                   west_in_valid    [2*HALF];
  logic [FPRESULT_W-1:0]  west_in_data     [2*HALF];
  logic                   west_credit      [2*HALF];
  logic [FPRESULT_W-1:0]  west_out_data;
  logic [SLICE_W-2:0]     west_out_source;
  logic                   east_in_valid    [2*HALF];
  logic [FPRESULT_W-1:0]  east_in_data     [2*HALF];
  logic                   east_credit      [2*HALF];
  logic [FPRESULT_W-1:0]  east_out_data;
  logic [SLICE_W-2:0]     east_out_source;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_source
    for (genvar r = 0; r < 2; r++) begin : g_row
      localparam int S = c + COLUMNS * r;
      localparam int J = 2 * c + r;

      assign write_in_valid[J]  = rs_write_valid[S];
      assign write_in_data[J]   = {rs_write_ptr[S], rs_write_tag[S], rs_write_dup[S], rs_write_entry[S]};
      assign rq_write_credit[S] = write_credit[J];

      assign refcnt_in_valid[J]  = rs_refcnt_valid[S];
      assign refcnt_in_data[J]   = {rs_refcnt_inc_valid[S], rs_refcnt_inc_ptr[S], rs_refcnt_dec_valid[S], rs_refcnt_dec_ptr[S]};
      assign rq_refcnt_credit[S] = refcnt_credit[J];

      // West half from column 0, east half from column 3
      if (c < HALF) begin : g_west
        localparam int K = 2 * c + r;
        assign west_in_valid[K]      = rs_fpresult_valid[S];
        assign west_in_data[K]       = {rs_fpresult_seq[S], rs_fpresult_hit[S], rs_fpresult_ptr[S]};
        assign rq_fpresult_credit[S] = west_credit[K];
      end else begin : g_east
        localparam int K = 2 * (COLUMNS - 1 - c) + r;
        assign east_in_valid[K]      = rs_fpresult_valid[S];
        assign east_in_data[K]       = {rs_fpresult_seq[S], rs_fpresult_hit[S], rs_fpresult_ptr[S]};
        assign rq_fpresult_credit[S] = east_credit[K];
      end
    end
  end

  dtc_chain #(
    .WIDTH    (WRITE_W),
    .DEPTH    (WRITE_CREDITS),
    .COLUMNS  (COLUMNS),
    .USE_STOP (1'b1)
  ) u_write_chain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (write_in_valid),
    .in_data    (write_in_data),
    .credit     (write_credit),
    .held       (),
    .stop       (write_stop),
    .out_valid  (write_valid),
    .out_data   (write_out_data),
    .out_source (write_out_source)
  );

  // Source 2*c+r is slice c + 4*r
  assign write_slice = {write_out_source[0], write_out_source[SLICE_W-1:1]};
  assign {write_ptr, write_tag, write_dup, write_entry} = write_out_data;

  dtc_chain #(
    .WIDTH    (REFCNT_W),
    .DEPTH    (REFCNT_CREDITS),
    .COLUMNS  (COLUMNS),
    .USE_STOP (1'b1)
  ) u_refcnt_chain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (refcnt_in_valid),
    .in_data    (refcnt_in_data),
    .credit     (refcnt_credit),
    .held       (),
    .stop       (refcnt_stop),
    .out_valid  (refcnt_valid),
    .out_data   (refcnt_out_data),
    .out_source (refcnt_out_source)
  );

  assign {refcnt_inc_valid, refcnt_inc_ptr, refcnt_dec_valid, refcnt_dec_ptr} = refcnt_out_data;
  assign unused_refcnt_source = ^refcnt_out_source;

  // The reorder buffer never refuses a result, so these chains need no stop
  dtc_chain #(
    .WIDTH    (FPRESULT_W),
    .DEPTH    (FPRESULT_CREDITS),
    .COLUMNS  (HALF),
    .USE_STOP (1'b0)
  ) u_fpresult_west_chain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (west_in_valid),
    .in_data    (west_in_data),
    .credit     (west_credit),
    .held       (),
    .stop       (1'b0),
    .out_valid  (fpresult_west_valid),
    .out_data   (west_out_data),
    .out_source (west_out_source)
  );

  dtc_chain #(
    .WIDTH    (FPRESULT_W),
    .DEPTH    (FPRESULT_CREDITS),
    .COLUMNS  (HALF),
    .USE_STOP (1'b0)
  ) u_fpresult_east_chain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (east_in_valid),
    .in_data    (east_in_data),
    .credit     (east_credit),
    .held       (),
    .stop       (1'b0),
    .out_valid  (fpresult_east_valid),
    .out_data   (east_out_data),
    .out_source (east_out_source)
  );

  // Slice of a west source 2*c+r is c + 4*r, of an east source 2*p+r 3 - p + 4*r
  assign fpresult_west_slice = {west_out_source[0], 1'b0, west_out_source[1]};
  assign fpresult_east_slice = {east_out_source[0], 1'b1, !east_out_source[1]};
  assign {fpresult_west_seq, fpresult_west_hit, fpresult_west_ptr} = west_out_data;
  assign {fpresult_east_seq, fpresult_east_hit, fpresult_east_ptr} = east_out_data;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(compare_valid & compare_full)) else $error("compare relay overflow");
      assert (compare_count <= $bits(compare_count)'(COMPARE_DEPTH)) else $error("compare relay count out of range");
    end
  end

endmodule
