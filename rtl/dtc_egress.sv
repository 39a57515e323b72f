// ============================================================================
// dtc_egress.sv  Translated read merge, output ports and compare queue
// ============================================================================
module dtc_egress
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                traffic_enable,

  // Translated reads, one bus per slice
  input  logic                rs_read_valid    [SLICES],
  input  logic [PTR_W-1:0]    rs_read_ptr      [SLICES],
  input  logic [TAG_W-1:0]    rs_read_tag      [SLICES],
  input  logic                rs_read_unmapped [SLICES],
  input  logic [RSEQ_W-1:0]   rs_read_rseq     [SLICES],
  input  logic                rs_read_late     [SLICES],
  output logic                rq_read_credit   [SLICES],
  output logic                rq_read_late_credit [SLICES],

  // Ingress read counter in, merged reads back to the ingress
  input  logic [RSEQ_W-1:0]   read_count,
  output logic                read_done,
  output logic [RSEQ_W-1:0]   read_done_rseq,
  output logic                read_skip,

  output logic                sch_rd_valid,
  input  logic                sch_rd_ready,
  output logic [PTR_W-1:0]    sch_rd_ptr,
  output logic [TAG_W-1:0]    sch_rd_tag,
  output logic                sch_rd_unmapped,

  // Translated writes from the chain
  input  logic                write_valid,
  input  logic [SLICE_W-1:0]  write_slice,
  input  logic [PTR_W-1:0]    write_ptr,
  input  logic [TAG_W-1:0]    write_tag,
  input  logic                write_dup,
  input  logic [ENTRY_W-1:0]  write_entry,
  output logic                write_stop,

  output logic                sch_wr_valid,
  input  logic                sch_wr_ready,
  output logic [PTR_W-1:0]    sch_wr_ptr,
  output logic [TAG_W-1:0]    sch_wr_tag,
  output logic                sch_wr_dup,

  // Reference-count updates from the chain
  input  logic                refcnt_valid,
  input  logic                refcnt_inc_valid,
  input  logic [PTR_W-1:0]    refcnt_inc_ptr,
  input  logic                refcnt_dec_valid,
  input  logic [PTR_W-1:0]    refcnt_dec_ptr,
  output logic                refcnt_stop,

  output logic                sch_rc_valid,
  input  logic                sch_rc_ready,
  output logic                sch_rc_inc_valid,
  output logic [PTR_W-1:0]    sch_rc_inc_ptr,
  output logic                sch_rc_dec_valid,
  output logic [PTR_W-1:0]    sch_rc_dec_ptr,

  // Compare results
  input  logic                sch_cmp_valid,
  output logic                sch_cmp_ready,
  input  logic                sch_cmp_match,

  // Notices to the slices, registered here
  output logic                accepted_valid,
  output logic [SLICE_W-1:0]  accepted_slice,
  output logic [ENTRY_W-1:0]  accepted_entry,
  output logic [PTR_W-1:0]    accepted_ptr,
  output logic                accepted_dup,
  output logic                compare_valid,
  output logic [SLICE_W-1:0]  compare_slice,
  output logic [ENTRY_W-1:0]  compare_entry,
  output logic                compare_match,
  input  logic                compare_credit
);

  // ==========================================================================
  // Acceptance marks
  // ==========================================================================
  // A hit is due 8 cycles after its acceptance, the last pick that keeps its
  // latency within 9 cycles. Deadlines count cycles, not reads, so the marks
  // follow the ingress counter with a fixed lag: a read numbered below the
  // fresh mark was accepted 8 or more cycles ago, and one below the due mark
  // 9 or more cycles ago.
  localparam int DUE_LAG    = 8;
  localparam int ACCEPT_LAG = DUE_LAG - 3;

  logic [RSEQ_W-1:0]     count_seen;
  logic [RSEQ_W-1:0]     count_last;
  logic [ACCEPT_LAG-1:0] accept_line;
  logic [RSEQ_W-1:0]     fresh_mark;
  logic [RSEQ_W-1:0]     due_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_seen  <= '0;
      count_last  <= '0;
      accept_line <= '0;
      fresh_mark  <= '0;
      due_mark    <= '0;
    end else begin
      count_seen  <= read_count;
      count_last  <= count_seen;
      accept_line <= {accept_line[ACCEPT_LAG-2:0], count_seen != count_last};
      fresh_mark  <= fresh_mark + RSEQ_W'(accept_line[ACCEPT_LAG-1]);
      due_mark    <= fresh_mark;
    end
  end

  // True when the read was accepted before the cycle that the mark belongs
  // to. Reads in flight lie at most READ_WINDOW numbers below the counter.
  function automatic logic accepted_before(input logic [RSEQ_W-1:0] number, input logic [RSEQ_W-1:0] mark);
    logic [RSEQ_W-1:0] distance;
    distance = mark - number - 1'b1;
    return !distance[RSEQ_W-1];
  endfunction

  // ==========================================================================
  // Translated read buffers
  // ==========================================================================
  // Every read lands in a buffer of its slice, one place per credit, and the
  // merge picks among the buffer heads one cycle later, so no wire from a far
  // column feeds the merge. Replays and fills come on the slice's late
  // credits, so they never take a place that a hit needs. An order list of place numbers keeps the reads
  // that can still make their deadline at the front, earliest first, and the
  // late reads behind them. The places are written only on arrival.
  typedef struct packed {
    logic [PTR_W-1:0]  ptr;
    logic [TAG_W-1:0]  tag;
    logic              unmapped;
    logic [RSEQ_W-1:0] rseq;
    logic              late;
  } read_t;

  localparam int PLACES   = READ_CREDITS + LATE_CREDITS;
  localparam int PLACE_W  = $clog2(PLACES);
  localparam int RD_COUNT = $clog2(PLACES + 1);
  localparam int STARVE   = 64;
  localparam int KEY_BITS = RSEQ_W + 2;

  read_t               read_in      [SLICES];
  read_t               read_head    [SLICES];
  logic [RSEQ_W-1:0]   head_age     [SLICES];
  logic [SLICES-1:0]   head_due;
  logic [SLICES-1:0]   head_late;
  logic [KEY_BITS-1:0] head_key     [SLICES];
  logic [RD_COUNT-1:0] buffer_count [SLICES];
  logic [SLICES-1:0]   read_ready;
  logic [SLICES-1:0]   grant;
  logic                merge_ok;
  logic                merge_blocked;

  for (genvar s = 0; s < SLICES; s++) begin : g_read
    logic [PLACE_W-1:0]  order       [PLACES];
    logic [PLACE_W-1:0]  rest        [PLACES];
    logic [PLACE_W-1:0]  order_next  [PLACES];
    logic [RD_COUNT-1:0] rest_count;
    logic [PLACE_W-1:0]  free_place;
    logic [RD_COUNT-1:0] insert_at;
    logic                arrival_fresh;
    logic                head_fresh;
    logic                second_fresh;
    logic                front_fresh;
    read_t               store       [PLACES];

    assign read_in[s].ptr      = rs_read_ptr[s];
    assign read_in[s].tag      = rs_read_tag[s];
    assign read_in[s].unmapped = rs_read_unmapped[s];
    assign read_in[s].rseq     = rs_read_rseq[s];
    assign read_in[s].late     = rs_read_late[s];

    // Positions from buffer_count on hold the free places, so the place
    // that a pick frees goes to the back. A full buffer takes no read.
    assign free_place = order[(buffer_count[s] == RD_COUNT'(PLACES)) ? '0 : PLACE_W'(buffer_count[s])];
    assign rest_count = buffer_count[s] - RD_COUNT'(grant[s]);

    always_comb begin
      for (int k = 0; k < PLACES; k++) begin
        rest[k] = grant[s] ? order[(k + 1) % PLACES] : order[k];
      end
    end

    // Still able to make the deadline in the next cycle
    assign arrival_fresh = !accepted_before(rs_read_rseq[s], fresh_mark);
    assign head_fresh    = !accepted_before(read_head[s].rseq, fresh_mark);
    assign second_fresh  = !accepted_before(store[order[1]].rseq, fresh_mark);
    assign front_fresh   = grant[s] ? ((buffer_count[s] > RD_COUNT'(1)) & second_fresh)
                                    : ((buffer_count[s] != '0) & head_fresh);

    // A fresh read goes behind a fresh read that is due before it, and a
    // late read goes to the back.
    assign insert_at = !arrival_fresh ? rest_count : (front_fresh ? RD_COUNT'(1) : '0);

    always_comb begin
      for (int k = 0; k < PLACES; k++) begin
        if (!rs_read_valid[s] || (RD_COUNT'(k) < insert_at)) begin
          order_next[k] = rest[k];
        end else if (RD_COUNT'(k) == insert_at) begin
          order_next[k] = free_place;
        end else if (RD_COUNT'(k) <= rest_count) begin
          order_next[k] = rest[(k + PLACES - 1) % PLACES];
        end else begin
          order_next[k] = rest[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_count[s] <= '0;
        for (int k = 0; k < PLACES; k++) begin
          order[k] <= PLACE_W'(k);
        end
      end else begin
        buffer_count[s] <= rest_count + RD_COUNT'(rs_read_valid[s]);
        order           <= order_next;
      end
    end

    // Entries, each behind its own clock gate
    for (genvar e = 0; e < PLACES; e++) begin : g_place
      logic  place_clk;
      read_t place_value;

      dtc_clock_gate u_gate (
        .clk         (clk),
        .enable      (rs_read_valid[s] & (free_place == PLACE_W'(e))),
        .test_enable (scan_en),
        .gclk        (place_clk)
      );

      always_ff @(posedge place_clk) begin
        place_value <= read_in[s];
      end

      assign store[e] = place_value;
    end

    assign read_head[s]  = store[order[0]];
    assign read_ready[s] = buffer_count[s] != '0;
    assign head_age[s]   = count_seen - read_head[s].rseq;
    assign head_late[s]  = accepted_before(read_head[s].rseq, due_mark);
    assign head_due[s]   = !head_late[s] & accepted_before(read_head[s].rseq, fresh_mark);
    assign head_key[s]   = {head_due[s], head_late[s], head_age[s]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rq_read_credit[s]      <= 1'b0;
        rq_read_late_credit[s] <= 1'b0;
      end else begin
        rq_read_credit[s]      <= grant[s] & !read_head[s].late;
        rq_read_late_credit[s] <= grant[s] & read_head[s].late;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(rs_read_valid[s] & (buffer_count[s] == RD_COUNT'(PLACES)) & !grant[s])) else $error("read buffer of slice %0d overflow", s);
        assert (buffer_count[s] <= RD_COUNT'(PLACES)) else $error("read buffer of slice %0d count out of range", s);
        assert (!rs_read_valid[s] | ((count_seen - rs_read_rseq[s] != '0) & (count_seen - rs_read_rseq[s] <= RSEQ_W'(READ_WINDOW)))) else $error("read of slice %0d arrived with age %0d", s, count_seen - rs_read_rseq[s]);
        assert (!read_ready[s] | ((head_age[s] != '0) & (head_age[s] <= RSEQ_W'(READ_WINDOW)))) else $error("read buffered for slice %0d has age %0d", s, head_age[s]);
        for (int k = 1; k < PLACES; k++) begin
          assert (merge_blocked | (RD_COUNT'(k) >= buffer_count[s])
                  | accepted_before(store[order[k]].rseq, due_mark) | !accepted_before(store[order[k]].rseq, fresh_mark))
            else $error("read due in slice %0d waits behind the head", s);
        end
      end
    end
  end

  // ==========================================================================
  // Read merge
  // ==========================================================================
  // The heads are ordered by their key:
  //   due     accepted 8 cycles ago           first, at most one
  //   late    accepted 9 or more cycles ago   oldest first
  //   early   accepted 7 cycles ago           at most one
  // A late read takes only a cycle in which no read is due. The early read
  // then leaves a cycle later, still within its deadline, so a late read
  // never pushes a hit past 9 cycles. Ages are exact and distinct because
  // the ingress keeps every read within READ_WINDOW numbers, so exactly one
  // ready head beats all others. The pick goes straight into the sch_rd
  // port stage.
  localparam int OUT_CREDITS = 3;
  localparam int OC_W        = $clog2(OUT_CREDITS + 1);

  logic [SLICES-1:0]  beats_all;
  logic               issue;
  logic [OC_W-1:0]    merge_credits;
  logic [OC_W-1:0]    merge_credits_next;
  logic               read_released;
  read_t              merge_pick;

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      beats_all[i] = read_ready[i];
      for (int j = 0; j < SLICES; j++) begin
        if (j != i) begin
          beats_all[i] = beats_all[i] & (!read_ready[j] | (head_key[i] > head_key[j]));
        end
      end
    end
  end

  assign grant = merge_ok ? beats_all : '0;
  assign issue = grant != '0;

  always_comb begin
    merge_pick = '0;
    for (int s = 0; s < SLICES; s++) begin
      merge_pick = merge_pick | (grant[s] ? read_head[s] : '0);
    end
  end

  // Credits for the places of the output stage. A place comes back three
  // cycles after the pick, so three credits keep one read a cycle going.
  assign merge_credits_next = merge_credits - OC_W'(issue) + OC_W'(read_released);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_credits <= OC_W'(OUT_CREDITS);
      merge_ok      <= 1'b1;
      read_done     <= 1'b0;
    end else begin
      merge_credits <= merge_credits_next;
      merge_ok      <= merge_credits_next != '0;
      read_done     <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_done_rseq <= merge_pick.rseq;
  end

  // Only a cycle without a pick can leave a due read behind its head
  always_ff @(posedge clk) begin
    merge_blocked <= !merge_ok;
  end

  // ==========================================================================
  // Skipped read acceptance
  // ==========================================================================
  // While sch_rd takes a read every cycle, a late read finds a free cycle
  // only where a held read or an idle tl_rd cycle left one. A late head 64
  // read numbers old asks the ingress to skip one read acceptance, which
  // frees a cycle of the merge 8 cycles later. The requests are spaced by
  // the time that one takes to arrive.
  localparam int SKIP_GAP = 12;
  localparam int GAP_W    = $clog2(SKIP_GAP);

  logic               starving;
  logic [GAP_W-1:0]   skip_wait;

  always_comb begin
    starving = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      starving = starving | (read_ready[s] & head_late[s] & (head_age[s] >= RSEQ_W'(STARVE)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_skip <= 1'b0;
      skip_wait <= '0;
    end else begin
      read_skip <= starving & (skip_wait == '0);
      if (starving & (skip_wait == '0)) begin
        skip_wait <= GAP_W'(SKIP_GAP - 1);
      end else if (skip_wait != '0) begin
        skip_wait <= skip_wait - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output ports
  // ==========================================================================
  localparam int SCH_RD_W = PTR_W + TAG_W + 1;
  localparam int SCH_WR_W = SLICE_W + ENTRY_W + PTR_W + TAG_W + 1;
  localparam int SCH_RC_W = 2 * PTR_W + 2;

  logic [SCH_RD_W-1:0] read_port;
  logic [SCH_WR_W-1:0] write_port;
  logic                write_hold;
  logic [SLICE_W-1:0]  write_port_slice;
  logic [ENTRY_W-1:0]  write_port_entry;
  logic [SCH_RC_W-1:0] refcnt_port;

  dtc_out_stage #(
    .WIDTH  (SCH_RD_W),
    .DEPTH  (OUT_CREDITS - 1),
    .MARGIN (1),
    .CREDIT (1'b1)
  ) u_read_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_data   ({merge_pick.ptr, merge_pick.tag, merge_pick.unmapped}),
    .out_valid (sch_rd_valid),
    .out_data  (read_port),
    .out_ready (sch_rd_ready),
    .hold      (1'b0),
    .flow      (read_released)
  );

  assign {sch_rd_ptr, sch_rd_tag, sch_rd_unmapped} = read_port;

  // Five places beyond the port register: the chain may deliver four more
  // after its stop is raised. A duplicate write is held back here while
  // the compare queue has no place for it.
  dtc_out_stage #(
    .WIDTH    (SCH_WR_W),
    .DEPTH    (5),
    .MARGIN   (5),
    .HOLD_BIT (0)
  ) u_write_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (write_valid),
    .in_data   ({write_slice, write_entry, write_ptr, write_tag, write_dup}),
    .out_valid (sch_wr_valid),
    .out_data  (write_port),
    .out_ready (sch_wr_ready),
    .hold      (write_hold),
    .flow      (write_stop)
  );

  assign {write_port_slice, write_port_entry, sch_wr_ptr, sch_wr_tag, sch_wr_dup} = write_port;

  dtc_out_stage #(
    .WIDTH  (SCH_RC_W),
    .DEPTH  (5),
    .MARGIN (5)
  ) u_refcnt_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (refcnt_valid),
    .in_data   ({refcnt_inc_valid, refcnt_inc_ptr, refcnt_dec_valid, refcnt_dec_ptr}),
    .out_valid (sch_rc_valid),
    .out_data  (refcnt_port),
    .out_ready (sch_rc_ready),
    .hold      (1'b0),
    .flow      (refcnt_stop)
  );

  logic refcnt_port_inc;
  logic refcnt_port_dec;

  // The update flags leave qualified by the port's valid, so that they are
  // never unknown after reset, since the stage's data registers have none
  assign {refcnt_port_inc, sch_rc_inc_ptr, refcnt_port_dec, sch_rc_dec_ptr} = refcnt_port;
  assign sch_rc_inc_valid = sch_rc_valid & refcnt_port_inc;
  assign sch_rc_dec_valid = sch_rc_valid & refcnt_port_dec;

  // ==========================================================================
  // Write-accepted notice
  // ==========================================================================
  logic write_transfer;

  assign write_transfer = sch_wr_valid & sch_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= write_transfer;
    end
  end

  always_ff @(posedge clk) begin
    accepted_slice <= write_port_slice;
    accepted_entry <= write_port_entry;
    accepted_ptr   <= sch_wr_ptr;
    accepted_dup   <= sch_wr_dup;
  end

  // ==========================================================================
  // Compare queue
  // ==========================================================================
  // A duplicate write loads the sch_wr port register only while a place
  // is left for it, counting the one already in the port register.
  localparam int CMP_DEPTH   = 16;
  localparam int CMP_COUNT_W = $clog2(CMP_DEPTH + 1);
  localparam int RELAY_SLOTS = 4;
  localparam int RELAY_W     = $clog2(RELAY_SLOTS + 1);

  logic                   compare_push;
  logic                   compare_pop;
  logic [SLICE_W+ENTRY_W-1:0] compare_head;
  logic                   compare_empty;
  logic                   compare_full;
  logic [CMP_COUNT_W-1:0] compare_count;
  logic [RELAY_W-1:0]     relay_credits;
  logic [RELAY_W-1:0]     relay_credits_base;
  logic                   pending_if_pop;
  logic                   pending_if_idle;
  logic                   relay_if_pop;
  logic                   relay_if_idle;
  logic [CMP_COUNT_W-1:0] compare_owed;

  assign compare_owed = compare_count + CMP_COUNT_W'(sch_wr_valid & sch_wr_dup);
  assign write_hold   = compare_owed >= CMP_COUNT_W'(CMP_DEPTH);
  assign compare_push = write_transfer & sch_wr_dup;
  assign compare_pop  = sch_cmp_valid & sch_cmp_ready;

  dtc_gated_fifo #(
    .WIDTH (SLICE_W + ENTRY_W),
    .DEPTH (CMP_DEPTH)
  ) u_compare_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (compare_push),
    .push_data ({write_port_slice, write_port_entry}),
    .pop       (compare_pop),
    .pop_data  (compare_head),
    .empty     (compare_empty),
    .full      (compare_full),
    .count     (compare_count)
  );

  // Ready for the next cycle: a duplicate write is still waiting and the
  // spine relay has a place. Both port handshakes only select precomputed terms.
  assign pending_if_pop     = compare_push ? (compare_count >= CMP_COUNT_W'(1)) : (compare_count >= CMP_COUNT_W'(2));
  assign pending_if_idle    = compare_push | (compare_count >= CMP_COUNT_W'(1));
  assign relay_credits_base = relay_credits + RELAY_W'(compare_credit);
  assign relay_if_pop       = relay_credits_base >= RELAY_W'(2);
  assign relay_if_idle      = relay_credits_base >= RELAY_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_credits <= RELAY_W'(RELAY_SLOTS);
      sch_cmp_ready <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      relay_credits <= relay_credits_base - RELAY_W'(compare_pop);
      sch_cmp_ready <= traffic_enable & (compare_pop ? (pending_if_pop & relay_if_pop) : (pending_if_idle & relay_if_idle));
      compare_valid <= compare_pop;
    end
  end

  always_ff @(posedge clk) begin
    {compare_slice, compare_entry} <= compare_head;
    compare_match                  <= sch_cmp_match;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(compare_push & compare_full & !compare_pop)) else $error("compare queue overflow");
      assert (!(compare_pop & compare_empty)) else $error("compare result without a duplicate write");
      assert ($onehot0(grant)) else $error("read merge granted two slices");
      assert ($onehot0(read_ready & head_due)) else $error("two reads due in one cycle");
      assert (!(merge_ok & (read_ready != '0) & (beats_all == '0))) else $error("read merge found no head to pick");
      assert (compare_owed <= CMP_COUNT_W'(CMP_DEPTH)) else $error("more duplicate writes than compare places");
      assert (!(issue & (merge_credits == '0))) else $error("read merge issued without a place");
      assert (relay_credits <= RELAY_W'(RELAY_SLOTS)) else $error("compare relay credits overflow");
    end
  end

endmodule
