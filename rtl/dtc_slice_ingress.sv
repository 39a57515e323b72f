// ============================================================================
// dtc_slice_ingress.sv  Request registers and queues of one slice
// ============================================================================
module dtc_slice_ingress
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Request ports
  input  logic                rq_lookup_valid,
  input  logic [KEY_W-1:0]    rq_lookup_key,
  input  logic [TAG_W-1:0]    rq_lookup_tag,
  input  logic [RSEQ_W-1:0]   rq_lookup_rseq,
  input  logic [AHEAD_W-1:0]  rq_lookup_ahead,
  output logic                rs_lookup_credit,
  input  logic                rq_begin_valid,
  input  logic [KEY_W-1:0]    rq_begin_key,
  input  logic [TAG_W-1:0]    rq_begin_tag,
  input  logic [SEQ_W-1:0]    rq_begin_seq,
  output logic                rs_begin_credit,
  input  logic                rq_complete_valid,
  input  logic [SEQ_W-1:0]    rq_complete_seq,
  input  logic [PTR_W-1:0]    rq_complete_ptr,
  input  logic                rq_complete_dup,
  output logic                rs_complete_credit,
  input  logic                rq_fplookup_valid,
  input  logic [SET_W-1:0]    rq_fplookup_set,
  input  logic [PFP_W-1:0]    rq_fplookup_pfp,
  input  logic [SEQ_W-1:0]    rq_fplookup_seq,
  output logic                rs_fplookup_credit,
  input  logic                rq_fpinsert_valid,
  input  logic [SET_W-1:0]    rq_fpinsert_set,
  input  logic [PFP_W-1:0]    rq_fpinsert_pfp,
  input  logic [PTR_W-1:0]    rq_fpinsert_ptr,
  output logic                rs_fpinsert_credit,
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

  // New reads
  output logic                read_valid,
  output logic                read_fresh,
  output logic                read_turn,
  output logic                read_next,
  output logic [KEY_W-1:0]    read_key,
  output logic [TAG_W-1:0]    read_tag,
  output logic [RSEQ_W-1:0]   read_rseq,
  output logic [PARK_W-1:0]   read_wait_begins,
  input  logic                read_take,
  input  logic                read_allocated,

  // Remap begins
  output logic                begin_turn,
  output logic [KEY_W-1:0]    begin_key,
  output logic [TAG_W-1:0]    begin_tag,
  output logic [SEQ_W-1:0]    begin_seq,
  input  logic                begin_take,

  // Remap completes
  output logic                complete_valid,
  output logic [SEQ_W-1:0]    complete_seq,
  output logic [PTR_W-1:0]    complete_ptr,
  output logic                complete_dup,
  input  logic                complete_take,

  // FP lookups
  output logic                fplookup_valid,
  output logic [SET_W-1:0]    fplookup_set,
  output logic [PFP_W-1:0]    fplookup_pfp,
  output logic [SEQ_W-1:0]    fplookup_seq,
  input  logic                fplookup_take,

  // FP inserts
  output logic                fpinsert_valid,
  output logic [SET_W-1:0]    fpinsert_set,
  output logic [PFP_W-1:0]    fpinsert_pfp,
  output logic [PTR_W-1:0]    fpinsert_ptr,
  output logic [$clog2(FPINSERT_CREDITS+2)-1:0] fpinsert_pending,
  input  logic                fpinsert_take,

  // Notices, always taken
  output logic                walkword_valid,
  output logic [ENTRY_W-1:0]  walkword_entry,
  output logic [PTR_W-1:0]    walkword_word,
  output logic                accepted_valid,
  output logic [ENTRY_W-1:0]  accepted_entry,
  output logic                compare_valid,
  output logic [ENTRY_W-1:0]  compare_entry,
  output logic                compare_match,
  output logic [PTR_W-1:0]    compare_ptr,
  output logic                flush_start,
  output logic                invalidate_start
);

  localparam int LOOKUP_W   = KEY_W + TAG_W + RSEQ_W + 1 + AHEAD_W;
  localparam int BEGIN_W    = KEY_W + TAG_W + SEQ_W;
  localparam int COMPLETE_W = SEQ_W + PTR_W + 1;
  localparam int FPLOOKUP_W = SET_W + PFP_W + SEQ_W;
  localparam int FPINSERT_W = SET_W + PFP_W + PTR_W;

  logic lookup_backlog;
  logic [$clog2(LOOKUP_CREDITS+2)-1:0]   lookup_pending;
  logic [$clog2(BEGIN_CREDITS+2)-1:0]    begin_pending;
  logic [$clog2(COMPLETE_CREDITS+2)-1:0] complete_pending;
  logic [$clog2(FPLOOKUP_CREDITS+2)-1:0] fplookup_pending;
  logic complete_backlog;
  logic complete_fresh;
  logic fplookup_backlog;
  logic fplookup_fresh;
  logic fpinsert_backlog;
  logic fpinsert_fresh;
  logic begin_fresh;
  logic begin_backlog;
  logic begin_valid;
  logic [LOOKUP_W-1:0]                     lookup_load;
  logic                                    read_parked;
  logic [AHEAD_W-1:0]                      read_surplus;
  logic                                    lookup_parked;
  logic [AHEAD_W-1:0]                      lookup_surplus;
  logic [BEGIN_CREDITS:0]                  begin_held;
  logic [(BEGIN_CREDITS+1)*BEGIN_W-1:0]    begin_held_data;
  logic [(BEGIN_CREDITS+1)*$clog2(BEGIN_CREDITS+1)-1:0] begin_held_order;

  // Read lookups
  dtc_req_queue #(
    .WIDTH (LOOKUP_W),
    .DEPTH (LOOKUP_CREDITS)
  ) u_lookup_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (rq_lookup_valid),
    .in_data     ({rq_lookup_key, rq_lookup_tag, rq_lookup_rseq, lookup_parked, lookup_surplus}),
    .take        (read_take),
    .stage_valid (read_valid),
    .stage_fresh (read_fresh),
    .stage_data  ({read_key, read_tag, read_rseq, read_parked, read_surplus}),
    .backlog     (lookup_backlog),
    .pending     (lookup_pending),
    .credit      (rs_lookup_credit),
    .held        (),
    .held_data   (),
    .held_order  (),
    .load_data   (lookup_load)
  );

  // Remap begins
  dtc_req_queue #(
    .WIDTH (BEGIN_W),
    .DEPTH (BEGIN_CREDITS)
  ) u_begin_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (rq_begin_valid),
    .in_data     ({rq_begin_key, rq_begin_tag, rq_begin_seq}),
    .take        (begin_take),
    .stage_valid (begin_valid),
    .stage_fresh (begin_fresh),
    .stage_data  ({begin_key, begin_tag, begin_seq}),
    .backlog     (begin_backlog),
    .pending     (begin_pending),
    .credit      (rs_begin_credit),
    .held        (begin_held),
    .held_data   (begin_held_data),
    .held_order  (begin_held_order),
    .load_data   ()
  );

  // Remap completes
  dtc_req_queue #(
    .WIDTH (COMPLETE_W),
    .DEPTH (COMPLETE_CREDITS)
  ) u_complete_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (rq_complete_valid),
    .in_data     ({rq_complete_seq, rq_complete_ptr, rq_complete_dup}),
    .take        (complete_take),
    .stage_valid (complete_valid),
    .stage_fresh (complete_fresh),
    .stage_data  ({complete_seq, complete_ptr, complete_dup}),
    .backlog     (complete_backlog),
    .pending     (complete_pending),
    .credit      (rs_complete_credit),
    .held        (),
    .held_data   (),
    .held_order  (),
    .load_data   ()
  );

  // FP lookups
  dtc_req_queue #(
    .WIDTH (FPLOOKUP_W),
    .DEPTH (FPLOOKUP_CREDITS)
  ) u_fplookup_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (rq_fplookup_valid),
    .in_data     ({rq_fplookup_set, rq_fplookup_pfp, rq_fplookup_seq}),
    .take        (fplookup_take),
    .stage_valid (fplookup_valid),
    .stage_fresh (fplookup_fresh),
    .stage_data  ({fplookup_set, fplookup_pfp, fplookup_seq}),
    .backlog     (fplookup_backlog),
    .pending     (fplookup_pending),
    .credit      (rs_fplookup_credit),
    .held        (),
    .held_data   (),
    .held_order  (),
    .load_data   ()
  );

  // FP inserts
  dtc_req_queue #(
    .WIDTH (FPINSERT_W),
    .DEPTH (FPINSERT_CREDITS)
  ) u_fpinsert_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (rq_fpinsert_valid),
    .in_data     ({rq_fpinsert_set, rq_fpinsert_pfp, rq_fpinsert_ptr}),
    .take        (fpinsert_take),
    .stage_valid (fpinsert_valid),
    .stage_fresh (fpinsert_fresh),
    .stage_data  ({fpinsert_set, fpinsert_pfp, fpinsert_ptr}),
    .backlog     (fpinsert_backlog),
    .pending     (fpinsert_pending),
    .credit      (rs_fpinsert_credit),
    .held        (),
    .held_data   (),
    .held_order  (),
    .load_data   ()
  );

  // ==========================================================================
  // Arrival order of reads and remap begins
  // ==========================================================================
  // One kind bit per request waiting in either queue, oldest at position 0
  // (1 = remap begin). A read that the top sent ahead of the begins of older
  // writes (rq_lookup_ahead) is recorded behind a place for each of them,
  // and those begins fill the places as they arrive, so every begin stands
  // ahead of the reads that wait for it. Places not yet filled are always
  // the youngest begins, so a begin at position 0 has arrived when the begin
  // queue holds one. A read and a begin that arrive together are recorded
  // read first. A begin and the read after it may leave together.
  localparam int UNFILLED_MAX = (1 << AHEAD_W) - 1;
  localparam int ORDER_DEPTH  = LOOKUP_CREDITS + BEGIN_CREDITS + UNFILLED_MAX;
  localparam int ORDER_W      = $clog2(ORDER_DEPTH + 1);
  localparam int PASS_LIMIT   = 32;
  localparam int PASS_W       = $clog2(PASS_LIMIT + 1);

  logic [ORDER_DEPTH-1:0] order_kind;
  logic [ORDER_DEPTH-1:0] order_lead;
  logic [ORDER_W-1:0]     order_count;
  logic                   order_valid;
  logic                   order_pair;
  logic [1:0]             order_pop;
  logic [ORDER_W-1:0]     order_base;
  logic [ORDER_W-1:0]     order_count_next;
  logic                   read_passes;

  // Places of begins that have not arrived
  logic [AHEAD_W-1:0]     unfilled;
  logic [AHEAD_W-1:0]     new_places;
  logic [AHEAD_W-1:0]     unfilled_after_read;
  logic                   begin_fills;
  logic [ORDER_W-1:0]     read_at;
  logic [ORDER_W-1:0]     begin_at;

  assign new_places          = (rq_lookup_valid && (rq_lookup_ahead > unfilled)) ? (rq_lookup_ahead - unfilled) : '0;
  assign unfilled_after_read = unfilled + new_places;
  assign begin_fills         = rq_begin_valid && (unfilled_after_read != '0);
  assign lookup_parked       = (rq_lookup_ahead != '0);
  assign lookup_surplus      = (rq_lookup_ahead < unfilled) ? (unfilled - rq_lookup_ahead) : '0;

  assign order_pop        = 2'(read_take) + 2'(begin_take);
  assign order_base       = order_count - ORDER_W'(order_pop);
  assign read_at          = order_base + ORDER_W'(new_places);
  assign begin_at         = read_at + ORDER_W'(rq_lookup_valid);
  assign order_count_next = begin_at + ORDER_W'(rq_begin_valid && !begin_fills);

  // Begins ahead of the oldest read. A read that passes them leaves its own
  // place, so the begins close up behind the head.
  always_comb begin
    order_lead[0] = order_kind[0];
    for (int place = 1; place < ORDER_DEPTH; place++) begin
      order_lead[place] = order_lead[place - 1] && order_kind[place];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_kind  <= '0;
      order_count <= '0;
      order_valid <= 1'b0;
      order_pair  <= 1'b0;
      unfilled    <= '0;
    end else begin
      for (int place = 0; place < ORDER_DEPTH; place++) begin
        if ((ORDER_W'(place) >= order_base) && (ORDER_W'(place) < read_at)) begin
          order_kind[place] <= 1'b1;
        end else if (rq_lookup_valid && (read_at == ORDER_W'(place))) begin
          order_kind[place] <= 1'b0;
        end else if (rq_begin_valid && !begin_fills && (begin_at == ORDER_W'(place))) begin
          order_kind[place] <= 1'b1;
        end else if (order_pop == 2'd1) begin
          order_kind[place] <= (read_take && order_lead[place])
                            || ((place < ORDER_DEPTH - 1) && order_kind[(place + 1) % ORDER_DEPTH]);
        end else if (order_pop == 2'd2) begin
          order_kind[place] <= ((place < ORDER_DEPTH - 1) && order_lead[(place + 1) % ORDER_DEPTH])
                            || ((place < ORDER_DEPTH - 2) && order_kind[(place + 2) % ORDER_DEPTH]);
        end
      end
      order_count <= order_count_next;
      order_valid <= (order_count_next != '0);
      order_pair  <= (order_count_next > ORDER_W'(1));
      unfilled    <= unfilled_after_read - AHEAD_W'(begin_fills);
    end
  end

  // ==========================================================================
  // Reads that pass waiting begins
  // ==========================================================================
  // The oldest read may issue ahead of the begins before it. When one of them
  // is of its line, or the top sent it ahead of a begin of its line, the read
  // is parked in a held-read slot until the begin of its line's youngest
  // older write has allocated, and waits on that entry. read_wait_begins
  // gives the begin takes, this cycle's included, until that begin's take.
  // For a read sent ahead, that begin stands at the place that its count
  // reached, and read_surplus gives the places recorded between it and the
  // read for the counts of older reads.
  //
  // The begins of the read's line in the FIFO are compared a cycle early on
  // the read that the arrival register will hold, and registered by place,
  // since a FIFO place keeps its begin until it leaves. Begins that arrive in
  // that cycle are younger than every waiting read, so they are left out. The
  // begin in the arrival register is compared in its own cycle, and the
  // places are put in the queue's order after the register, which keeps the
  // compare from the port as short as a plain match. A begin is older than
  // the oldest read where the arrival order leads with begins up to its place.
  localparam int BORDER_W = $clog2(BEGIN_CREDITS + 1);

  function automatic logic [BEGIN_CREDITS:0] begins_of_line(input logic [KEY_W-1:0] key,
                                                            input logic [BEGIN_CREDITS:0] held,
                                                            input logic [(BEGIN_CREDITS+1)*BEGIN_W-1:0] held_data);
    for (int place = 0; place <= BEGIN_CREDITS; place++) begin
      begins_of_line[place] = held[place] && (held_data[place*BEGIN_W + TAG_W + SEQ_W +: KEY_W] == key);
    end
  endfunction

  logic [BEGIN_CREDITS:0] line_if_stay;
  logic [BEGIN_CREDITS:0] line_if_load;
  logic [BEGIN_CREDITS:0] line_next;
  logic [BEGIN_CREDITS:1] line_places;
  logic [BEGIN_CREDITS:0] line_order;
  logic [BEGIN_CREDITS:0] line_older;
  logic                   line_stage;
  logic [PARK_W-1:0]      lead_begins;
  logic [PARK_W-1:0]      line_begins;
  logic [PASS_W-1:0]      pass_count;

  assign line_if_stay = begins_of_line(read_key, begin_held, begin_held_data);
  assign line_if_load = begins_of_line(lookup_load[LOOKUP_W-1 -: KEY_W], begin_held, begin_held_data);
  assign line_next    = (!read_valid || read_take) ? line_if_load : line_if_stay;

  assign line_stage   = begin_valid && (begin_key == read_key);

  // Reads that pass a begin may take at most PASS_LIMIT entries, so read
  // misses of other lines cannot keep three entries from coming free for it.
  // A read learns that it missed in its macro stage, a cycle after its take.
  logic                   read_passed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_places <= '0;
      pass_count  <= '0;
      read_passed <= 1'b0;
    end else begin
      line_places[BEGIN_CREDITS:1] <= line_next[BEGIN_CREDITS:1];
      read_passed <= read_take && order_kind[0] && !begin_take;
      if (begin_take) begin
        pass_count <= '0;
      end else if (read_passed && read_allocated) begin
        pass_count <= pass_count + 1'b1;
      end
    end
  end

  // Places of the line's begins in the queue's order
  always_comb begin
    line_order    = '0;
    line_order[0] = line_stage;
    for (int place = 1; place <= BEGIN_CREDITS; place++) begin
      for (int order = 1; order <= BEGIN_CREDITS; order++) begin
        line_order[order] = line_order[order]
                          || (line_places[place] && begin_held[place]
                              && (begin_held_order[place*BORDER_W +: BORDER_W] == BORDER_W'(order)));
      end
    end
  end

  // Begins older than the read, and the youngest of them of its line
  assign line_older = line_order & order_lead[BEGIN_CREDITS:0];

  always_comb begin
    lead_begins = '0;
    line_begins = '0;
    for (int place = 0; place < ORDER_DEPTH; place++) begin
      if (order_lead[place]) lead_begins = PARK_W'(place + 1);
    end
    for (int place = 0; place <= BEGIN_CREDITS; place++) begin
      if (line_older[place]) line_begins = PARK_W'(place + 1);
    end
  end

  // A read sent ahead whose begin has allocated meanwhile finds that entry
  // by its key, as any other read
  assign read_wait_begins = !read_parked                         ? line_begins
                          : (lead_begins > PARK_W'(read_surplus)) ? (lead_begins - PARK_W'(read_surplus))
                          :                                         '0;

  assign read_passes = read_valid && (pass_count < PASS_W'(PASS_LIMIT));
  assign read_turn   = order_valid && (!order_kind[0] || read_passes);
  assign begin_turn  = order_valid && order_kind[0] && begin_valid;
  assign read_next   = order_pair && order_kind[0] && !order_kind[1];

  // Notice registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walkword_valid   <= 1'b0;
      accepted_valid   <= 1'b0;
      compare_valid    <= 1'b0;
      flush_start      <= 1'b0;
      invalidate_start <= 1'b0;
    end else begin
      walkword_valid   <= rq_walkword_valid;
      accepted_valid   <= rq_accepted_valid;
      compare_valid    <= rq_compare_valid;
      flush_start      <= rq_command_valid && (rq_command_op == CMD_LP_FLUSH);
      invalidate_start <= rq_command_valid && (rq_command_op == CMD_FP_INVALIDATE);
    end
  end

  always_ff @(posedge clk) begin
    walkword_entry <= rq_walkword_entry;
    walkword_word  <= rq_walkword_word;
    accepted_entry <= rq_accepted_entry;
    compare_entry  <= rq_compare_entry;
    compare_match  <= rq_compare_match;
    compare_ptr    <= rq_compare_ptr;
  end

  logic unused_status;
  assign unused_status = lookup_backlog ^ complete_backlog ^ complete_fresh
                       ^ fplookup_backlog ^ fplookup_fresh ^ fpinsert_backlog ^ fpinsert_fresh
                       ^ begin_fresh ^ begin_backlog ^ (^lookup_pending) ^ (^begin_pending)
                       ^ (^complete_pending) ^ (^fplookup_pending);

  // Checks start with the first reset. From a random start state the
  // registered reset reads high until the first edge. Only the checks
  // read this flag, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) checks_on <= 1'b1;
  end

  // Order checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(read_turn && !read_valid) && !(begin_turn && !begin_valid))
        else $error("arrival order names a request that is not waiting");
      assert (!(read_next && !read_valid))
        else $error("arrival order names a request that is not waiting");
      assert (!(read_take && !read_turn && !(read_next && begin_take)) && !(begin_take && !begin_turn))
        else $error("request taken out of arrival order");
      assert (order_count <= ORDER_W'(ORDER_DEPTH))
        else $error("arrival order overflow");
      assert (!(order_valid && order_kind[0] && !begin_valid && (unfilled == '0)))
        else $error("arrival order leads with a begin that is not waiting");
    end
  end

endmodule
