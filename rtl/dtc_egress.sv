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
  output logic                rq_read_credit   [SLICES],

  // Ingress read counter in, merged reads back to the ingress
  input  logic [RSEQ_W-1:0]   read_count,
  output logic                read_done,
  output logic [RSEQ_W-1:0]   read_done_rseq,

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
  output logic                compare_valid,
  output logic [SLICE_W-1:0]  compare_slice,
  output logic [ENTRY_W-1:0]  compare_entry,
  output logic                compare_match,
  input  logic                compare_credit
);

  // ==========================================================================
  // Translated read buffers
  // ==========================================================================
  // Every read lands in a small double-ended queue of its slice, one place
  // per credit, and the merge picks among the queue heads one cycle later,
  // so no wire from a far column feeds the merge. A read that is not late
  // (on time or starving) lands at the front, a late one at the back, so
  // an on-time read never waits behind a late one.
  typedef struct packed {
    logic [PTR_W-1:0]  ptr;
    logic [TAG_W-1:0]  tag;
    logic              unmapped;
    logic [RSEQ_W-1:0] rseq;
  } read_t;

  localparam int PLACES   = READ_CREDITS;
  localparam int PLACE_W  = $clog2(PLACES);
  localparam int RD_COUNT = $clog2(PLACES + 1);

  // Age classes
  localparam int ON_TIME  = 8;
  localparam int STARVE   = 64;
  localparam int KEY_BITS = RSEQ_W + 2;

  logic [RSEQ_W-1:0]   count_seen;
  read_t               read_in      [SLICES];
  read_t               read_head    [SLICES];
  logic [RSEQ_W-1:0]   arrival_age  [SLICES];
  logic [RSEQ_W-1:0]   head_age     [SLICES];
  logic [KEY_BITS-1:0] head_key     [SLICES];
  logic [RD_COUNT-1:0] buffer_count [SLICES];
  logic [SLICES-1:0]   read_ready;
  logic [SLICES-1:0]   grant;

  // The age of a read is the number of reads accepted since it, from a
  // copy of the ingress counter one cycle old. The key orders the heads:
  //   starving  older than STARVE      oldest first, ahead of all others
  //   on time   ON_TIME old or less    youngest first
  //   late      the rest               oldest first, in the free slots
  // A hit that was never held lands at an age of 5 at most and is picked at
  // 6 at most. With sch_rd full, a read that slips behind its time yields to
  // the one that arrives on time, so a slip never spreads to later reads.
  function automatic logic [KEY_BITS-1:0] age_key(input logic [RSEQ_W-1:0] age);
    logic on_time;
    on_time = age <= RSEQ_W'(ON_TIME);
    return {age >= RSEQ_W'(STARVE), on_time, on_time ? ~age : age};
  endfunction

  always_ff @(posedge clk) begin
    count_seen <= read_count;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_read
    logic [PLACE_W-1:0] head_place;
    logic [PLACE_W-1:0] write_place;
    logic               arrival_late;
    logic               push_front;
    read_t              store [PLACES];

    assign read_in[s].ptr      = rs_read_ptr[s];
    assign read_in[s].tag      = rs_read_tag[s];
    assign read_in[s].unmapped = rs_read_unmapped[s];
    assign read_in[s].rseq     = rs_read_rseq[s];

    assign arrival_age[s] = count_seen - rs_read_rseq[s];
    assign arrival_late   = (arrival_age[s] > RSEQ_W'(ON_TIME)) & (arrival_age[s] < RSEQ_W'(STARVE));
    assign push_front     = rs_read_valid[s] & !arrival_late;

    always_comb begin
      if (!push_front) begin
        write_place = head_place + PLACE_W'(buffer_count[s]);
      end else if (grant[s]) begin
        write_place = head_place;
      end else begin
        write_place = head_place - 1'b1;
      end
    end

    // Places and count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_place      <= '0;
        buffer_count[s] <= '0;
      end else begin
        if (push_front & !grant[s]) begin
          head_place <= head_place - 1'b1;
        end else if (grant[s] & !push_front) begin
          head_place <= head_place + 1'b1;
        end
        buffer_count[s] <= buffer_count[s] + RD_COUNT'(rs_read_valid[s]) - RD_COUNT'(grant[s]);
      end
    end

    // Entries, each behind its own clock gate
    for (genvar e = 0; e < PLACES; e++) begin : g_place
      logic  place_clk;
      read_t place_value;

      dtc_clock_gate u_gate (
        .clk         (clk),
        .enable      (rs_read_valid[s] & (write_place == PLACE_W'(e))),
        .test_enable (scan_en),
        .gclk        (place_clk)
      );

      always_ff @(posedge place_clk) begin
        place_value <= read_in[s];
      end

      assign store[e] = place_value;
    end

    assign read_head[s]  = store[head_place];
    assign read_ready[s] = buffer_count[s] != '0;
    assign head_age[s]   = count_seen - read_head[s].rseq;
    assign head_key[s]   = age_key(head_age[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rq_read_credit[s] <= 1'b0;
      end else begin
        rq_read_credit[s] <= grant[s];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(rs_read_valid[s] & (buffer_count[s] == RD_COUNT'(PLACES)) & !grant[s])) else $error("read buffer of slice %0d overflow", s);
        assert (buffer_count[s] <= RD_COUNT'(PLACES)) else $error("read buffer of slice %0d count out of range", s);
        assert (!rs_read_valid[s] | ((arrival_age[s] != '0) & (arrival_age[s] <= RSEQ_W'(READ_WINDOW)))) else $error("read of slice %0d arrived with age %0d", s, arrival_age[s]);
        assert (!read_ready[s] | ((head_age[s] != '0) & (head_age[s] <= RSEQ_W'(READ_WINDOW)))) else $error("read buffered for slice %0d has age %0d", s, head_age[s]);
      end
    end
  end

  if ((1 << PLACE_W) != PLACES) begin : g_places_check
    $error("the read buffer needs a power-of-two number of places");
  end

  // ==========================================================================
  // Read merge
  // ==========================================================================
  // Ages are exact and distinct because the ingress keeps every read within
  // READ_WINDOW numbers, so exactly one ready head beats all others. The
  // pick goes straight into the sch_rd port stage.
  localparam int OUT_CREDITS = 3;
  localparam int OC_W        = $clog2(OUT_CREDITS + 1);

  logic [SLICES-1:0]  beats_all;
  logic               merge_ok;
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

  assign {sch_rc_inc_valid, sch_rc_inc_ptr, sch_rc_dec_valid, sch_rc_dec_ptr} = refcnt_port;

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
      assert (!(merge_ok & (read_ready != '0) & (beats_all == '0))) else $error("read merge found no head to pick");
      assert (compare_owed <= CMP_COUNT_W'(CMP_DEPTH)) else $error("more duplicate writes than compare places");
      assert (!(issue & (merge_credits == '0))) else $error("read merge issued without a place");
      assert (relay_credits <= RELAY_W'(RELAY_SLOTS)) else $error("compare relay credits overflow");
    end
  end

endmodule
