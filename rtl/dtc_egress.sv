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
  typedef struct packed {
    logic [PTR_W-1:0]  ptr;
    logic [TAG_W-1:0]  tag;
    logic              unmapped;
    logic [RSEQ_W-1:0] rseq;
  } read_t;

  localparam int READ_W   = $bits(read_t);
  localparam int RD_COUNT = $clog2(READ_CREDITS + 1);

  read_t              read_in     [SLICES];
  read_t              read_head   [SLICES];
  logic               read_empty  [SLICES];
  logic               read_full   [SLICES];
  logic [RD_COUNT-1:0] read_count [SLICES];
  logic               read_push   [SLICES];
  logic               read_pop    [SLICES];
  logic [SLICES-1:0]  candidate_valid;
  read_t              candidate   [SLICES];
  logic [SLICES-1:0]  grant;

  for (genvar s = 0; s < SLICES; s++) begin : g_read
    assign read_in[s].ptr      = rs_read_ptr[s];
    assign read_in[s].tag      = rs_read_tag[s];
    assign read_in[s].unmapped = rs_read_unmapped[s];
    assign read_in[s].rseq     = rs_read_rseq[s];

    // A read that arrives at an empty buffer may leave at once
    assign candidate_valid[s] = !read_empty[s] | rs_read_valid[s];
    assign candidate[s]       = read_empty[s] ? read_in[s] : read_head[s];
    assign read_pop[s]        = grant[s] & !read_empty[s];
    assign read_push[s]       = rs_read_valid[s] & !(grant[s] & read_empty[s]);

    dtc_gated_fifo #(
      .WIDTH (READ_W),
      .DEPTH (READ_CREDITS)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (read_push[s]),
      .push_data (read_in[s]),
      .pop       (read_pop[s]),
      .pop_data  (read_head[s]),
      .empty     (read_empty[s]),
      .full      (read_full[s]),
      .count     (read_count[s])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rq_read_credit[s] <= 1'b0;
      end else begin
        rq_read_credit[s] <= grant[s];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(read_push[s] & read_full[s] & !read_pop[s])) else $error("read buffer of slice %0d overflow", s);
        assert (read_count[s] <= RD_COUNT'(READ_CREDITS)) else $error("read buffer of slice %0d count out of range", s);
      end
    end
  end

  // ==========================================================================
  // Age-ordered merge
  // ==========================================================================
  // Of each pair the lower slice wins unless the higher one is strictly
  // older, so at most one candidate beats all others. If ages that wrapped
  // leave no such candidate, the lowest valid slice goes.
  localparam int OUT_CREDITS = 4;
  localparam int OC_W        = $clog2(OUT_CREDITS + 1);

  logic [SLICES-1:0]  beats_all;
  logic [SLICES-1:0]  lowest_valid;
  logic               merge_ok;
  logic               issue;
  logic [OC_W-1:0]    merge_credits;
  logic [OC_W-1:0]    merge_credits_next;
  logic               read_released;
  logic               merge_valid;
  read_t              merge_pick;
  logic [PTR_W-1:0]   merge_ptr;
  logic [TAG_W-1:0]   merge_tag;
  logic               merge_unmapped;

  function automatic logic older(input logic [RSEQ_W-1:0] first, input logic [RSEQ_W-1:0] second);
    logic [RSEQ_W-1:0] difference;
    difference = first - second;
    return difference[RSEQ_W-1];
  endfunction

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      beats_all[i] = candidate_valid[i];
      for (int j = 0; j < SLICES; j++) begin
        if (j < i) begin
          beats_all[i] = beats_all[i] & (!candidate_valid[j] | older(candidate[i].rseq, candidate[j].rseq));
        end else if (j > i) begin
          beats_all[i] = beats_all[i] & (!candidate_valid[j] | !older(candidate[j].rseq, candidate[i].rseq));
        end
      end
    end
  end

  assign lowest_valid = candidate_valid & ~(candidate_valid - 1'b1);
  assign issue        = merge_ok & (candidate_valid != '0);
  assign grant        = issue ? ((beats_all != '0) ? beats_all : lowest_valid) : '0;

  always_comb begin
    merge_pick = '0;
    for (int s = 0; s < SLICES; s++) begin
      merge_pick = merge_pick | (grant[s] ? candidate[s] : '0);
    end
  end

  // Credits for the places of the output stage
  assign merge_credits_next = merge_credits - OC_W'(issue) + OC_W'(read_released);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_credits <= OC_W'(OUT_CREDITS);
      merge_ok      <= 1'b1;
      merge_valid   <= 1'b0;
    end else begin
      merge_credits <= merge_credits_next;
      merge_ok      <= merge_credits_next != '0;
      merge_valid   <= issue;
    end
  end

  always_ff @(posedge clk) begin
    merge_ptr      <= merge_pick.ptr;
    merge_tag      <= merge_pick.tag;
    merge_unmapped <= merge_pick.unmapped;
  end

  // ==========================================================================
  // Output ports
  // ==========================================================================
  localparam int SCH_RD_W = PTR_W + TAG_W + 1;
  localparam int SCH_WR_W = SLICE_W + ENTRY_W + PTR_W + TAG_W + 1;
  localparam int SCH_RC_W = 2 * PTR_W + 2;

  logic [SCH_RD_W-1:0] read_port;
  logic [SCH_WR_W-1:0] write_port;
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
    .in_valid  (merge_valid),
    .in_data   ({merge_ptr, merge_tag, merge_unmapped}),
    .out_valid (sch_rd_valid),
    .out_data  (read_port),
    .out_ready (sch_rd_ready),
    .flow      (read_released)
  );

  assign {sch_rd_ptr, sch_rd_tag, sch_rd_unmapped} = read_port;

  // Eight places beyond the port register: the chain may deliver seven
  // more after its stop is raised.
  dtc_out_stage #(
    .WIDTH  (SCH_WR_W),
    .DEPTH  (8),
    .MARGIN (8)
  ) u_write_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (write_valid),
    .in_data   ({write_slice, write_entry, write_ptr, write_tag, write_dup}),
    .out_valid (sch_wr_valid),
    .out_data  (write_port),
    .out_ready (sch_wr_ready),
    .flow      (write_stop)
  );

  assign {write_port_slice, write_port_entry, sch_wr_ptr, sch_wr_tag, sch_wr_dup} = write_port;

  dtc_out_stage #(
    .WIDTH  (SCH_RC_W),
    .DEPTH  (8),
    .MARGIN (8)
  ) u_refcnt_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (refcnt_valid),
    .in_data   ({refcnt_inc_valid, refcnt_inc_ptr, refcnt_dec_valid, refcnt_dec_ptr}),
    .out_valid (sch_rc_valid),
    .out_data  (refcnt_port),
    .out_ready (sch_rc_ready),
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
  // One entry for every miss-status entry of every slice, so a duplicate
  // write is never held back for want of a place.
  localparam int CMP_DEPTH   = SLICES * MSHR_ENTRIES;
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
      assert (!(issue & (merge_credits == '0))) else $error("read merge issued without a place");
      assert (relay_credits <= RELAY_W'(RELAY_SLOTS)) else $error("compare relay credits overflow");
    end
  end

endmodule
