// ============================================================================
// dtc_ingress.sv  Request ports, order numbers and FP lookup queue
// ============================================================================
module dtc_ingress
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                traffic_enable,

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

  // Credits held by the router
  input  logic [SLICES-1:0]   lookup_ok,
  input  logic [SLICES-1:0]   begin_ok,
  input  logic [SLICES-1:0]   fplookup_ok,

  // Read lookup to the router
  output logic                lookup_send,
  output logic [SLICE_W-1:0]  lookup_slice,
  output logic [KEY_W-1:0]    lookup_key,
  output logic [TAG_W-1:0]    lookup_tag,
  output logic [RSEQ_W-1:0]   lookup_rseq,
  output logic [AHEAD_W-1:0]  lookup_ahead,

  // Remap begin to the router
  output logic                begin_send,
  output logic [SLICE_W-1:0]  begin_slice,
  output logic [KEY_W-1:0]    begin_key,
  output logic [TAG_W-1:0]    begin_tag,
  output logic [SEQ_W-1:0]    begin_seq,

  // FP lookup to the router
  output logic                fplookup_send,
  output logic [SLICE_W-1:0]  fplookup_slice,
  output logic [SET_W-1:0]    fplookup_set,
  output logic [PFP_W-1:0]    fplookup_pfp,
  output logic [SEQ_W-1:0]    fplookup_seq,

  // Write description to the reorder buffer, one cycle after the FP queue
  output logic                rob_info_valid,
  output logic [SEQ_W-1:0]    rob_info_seq,
  output logic                rob_info_unique,
  output logic [SLICE_W-1:0]  rob_info_lp_slice,
  output logic [SLICE_W-1:0]  rob_info_fp_slice,
  output logic [SET_W-1:0]    rob_info_set,
  output logic [PFP_W-1:0]    rob_info_pfp,

  // Read counter to the merge, and reads that left the merge
  output logic [RSEQ_W-1:0]   read_count,
  input  logic                read_done,
  input  logic [RSEQ_W-1:0]   read_done_rseq,
  input  logic                read_skip,

  // Reorder buffer and allocator
  input  logic                rob_retire,
  input  logic                alloc_slack_ge1,
  input  logic                alloc_slack_ge2,
  input  logic                alloc_slack_ge3,
  output logic                write_accepted,
  output logic [SEQ_W-1:0]    write_seq
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int RD_FIFO   = 4;
  localparam int WR_FIFO   = 4;
  localparam int FPQ_DEPTH = 8;
  localparam int SIDE_W    = SEQ_W + 1 + SLICE_W;
  localparam int FPQ_W     = 41 + SIDE_W;
  localparam int CNT_W     = 7;
  localparam int MARK_W    = 16;

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0]  tag;
    logic [RSEQ_W-1:0] rseq;
    logic [SEQ_W-1:0]  wseq;
  } read_entry_t;

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0]  tag;
    logic [SEQ_W-1:0]  seq;
    logic [MARK_W-1:0] rmark;
    logic              after_read;
  } write_entry_t;

  localparam int RD_W = $bits(read_entry_t);
  localparam int WR_W = $bits(write_entry_t);

  // ==========================================================================
  // Handshakes and order numbers
  // ==========================================================================
  logic                rd_accept;
  logic                wr_accept;
  logic [RSEQ_W-1:0]   rd_in_seq;
  logic [SEQ_W-1:0]    wr_in_seq;
  logic [RSEQ_W-1:0]   rd_out_seq;
  logic [SEQ_W-1:0]    wr_out_seq;
  logic [MARK_W-1:0]   rd_in_mark;
  logic [MARK_W-1:0]   rd_out_mark;

  assign rd_accept  = tl_rd_valid & tl_rd_ready;
  assign read_count = rd_in_seq;
  assign write_seq  = wr_in_seq;
  assign wr_accept  = tl_wr_valid & tl_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_in_seq   <= '0;
      wr_in_seq   <= '0;
      rd_out_seq  <= '0;
      wr_out_seq  <= '0;
      rd_in_mark  <= '0;
      rd_out_mark <= '0;
    end else begin
      if (rd_accept) begin
        rd_in_seq  <= rd_in_seq + 1'b1;
        rd_in_mark <= rd_in_mark + 1'b1;
      end
      if (wr_accept) begin
        wr_in_seq <= wr_in_seq + 1'b1;
      end
      if (lookup_send) begin
        rd_out_seq  <= rd_out_seq + 1'b1;
        rd_out_mark <= rd_out_mark + 1'b1;
      end
      if (begin_send) begin
        wr_out_seq <= wr_out_seq + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read queue: head register and overflow FIFO
  // ==========================================================================
  logic                rd_head_valid;
  read_entry_t         rd_head;
  read_entry_t         rd_in_entry;
  logic                rd_fifo_push;
  logic                rd_fifo_pop;
  read_entry_t         rd_fifo_data;
  logic                rd_fifo_empty;
  logic                rd_fifo_full;
  logic [$clog2(RD_FIFO+1)-1:0] rd_fifo_count;
  logic                rd_leave;
  logic                rd_head_free;
  logic [SEQ_W-1:0]    rd_older_writes;
  logic                rd_pass_room;

  assign rd_in_entry.addr = tl_rd_addr;
  assign rd_in_entry.tag  = tl_rd_tag;
  assign rd_in_entry.rseq = rd_in_seq;
  assign rd_in_entry.wseq = wr_in_seq;
  assign rd_head_free = !rd_head_valid | rd_leave;
  assign rd_fifo_pop  = rd_head_free & !rd_fifo_empty;
  assign rd_fifo_push = rd_accept & (!rd_head_free | !rd_fifo_empty);

  dtc_gated_fifo #(
    .WIDTH (RD_W),
    .DEPTH (RD_FIFO)
  ) u_rd_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rd_fifo_push),
    .push_data (rd_in_entry),
    .pop       (rd_fifo_pop),
    .pop_data  (rd_fifo_data),
    .empty     (rd_fifo_empty),
    .full      (rd_fifo_full),
    .count     (rd_fifo_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_head_valid <= 1'b0;
    end else if (rd_head_free) begin
      rd_head_valid <= rd_accept | !rd_fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_head_free) begin
      rd_head <= rd_fifo_empty ? rd_in_entry : rd_fifo_data;
    end
  end

  // Writes accepted before the read and not yet left. No younger write
  // leaves before the read, so the distance lies between 0 and the places of
  // the write queue.
  assign rd_older_writes = rd_head.wseq - wr_out_seq;

  assign lookup_slice = rd_head.addr[SLICE_W-1:0];
  assign lookup_key   = rd_head.addr[ADDR_W-1:SLICE_W];
  assign lookup_tag   = rd_head.tag;
  assign lookup_rseq  = rd_head.rseq;
  assign rd_leave     = rd_head_valid & lookup_ok[lookup_slice] & rd_pass_room;
  assign lookup_send  = rd_leave;

  // ==========================================================================
  // Write queue: head register and overflow FIFO
  // ==========================================================================
  logic                wr_head_valid;
  write_entry_t        wr_head;
  write_entry_t        wr_in_entry;
  logic                wr_fifo_push;
  logic                wr_fifo_pop;
  write_entry_t        wr_fifo_data;
  logic                wr_fifo_empty;
  logic                wr_fifo_full;
  logic [$clog2(WR_FIFO+1)-1:0] wr_fifo_count;
  logic                wr_leave;
  logic                wr_head_free;
  logic [MARK_W-1:0]   wr_older_reads;
  logic                wr_reads_done;
  logic [WR_FIFO-1:0]  wr_fifo_held;
  logic [WR_FIFO*WR_W-1:0] wr_fifo_held_data;
  logic [WR_FIFO*($clog2(WR_FIFO)+1)-1:0] wr_fifo_place;

  assign wr_in_entry.addr  = tl_wr_addr;
  assign wr_in_entry.tag   = tl_wr_tag;
  assign wr_in_entry.seq   = wr_in_seq;
  assign wr_in_entry.rmark = rd_in_mark;

  // A write accepted beside a read is ordered after it. The flag is added
  // at the head, so the read handshake does not pass through an adder here.
  assign wr_in_entry.after_read = rd_accept;
  assign wr_head_free = !wr_head_valid | wr_leave;
  assign wr_fifo_pop  = wr_head_free & !wr_fifo_empty;
  assign wr_fifo_push = wr_accept & (!wr_head_free | !wr_fifo_empty);

  dtc_gated_fifo #(
    .WIDTH (WR_W),
    .DEPTH (WR_FIFO)
  ) u_wr_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (wr_fifo_push),
    .push_data (wr_in_entry),
    .pop       (wr_fifo_pop),
    .pop_data  (wr_fifo_data),
    .empty     (wr_fifo_empty),
    .full      (wr_fifo_full),
    .count     (wr_fifo_count),
    .held       (wr_fifo_held),
    .held_data  (wr_fifo_held_data),
    .held_place (wr_fifo_place)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_head_valid <= 1'b0;
    end else if (wr_head_free) begin
      wr_head_valid <= wr_accept | !wr_fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_head_free) begin
      wr_head <= wr_fifo_empty ? wr_in_entry : wr_fifo_data;
    end
  end

  // A write also waits for every older read, so that a stalled read can
  // never see the remap of a younger write. The read at the head may leave
  // in the same cycle. The distance lies between 0 and the places of the
  // read queue.
  assign wr_older_reads = wr_head.rmark + MARK_W'(wr_head.after_read) - rd_out_mark;
  assign wr_reads_done  = wr_older_reads[MARK_W-1] | (wr_older_reads == '0) | ((wr_older_reads == MARK_W'(1)) & rd_leave);

  // The marks count reads with more bits than the read numbers, so that a
  // write that waits long for a begin credit of its slice does not stop the
  // reads of every slice. Reads pass a waiting write by at most 16,385 marks,
  // so that its distance above never wraps.
  assign rd_pass_room = !wr_head_valid | (wr_older_reads[MARK_W-1 -: 2] != 2'b10);

  // ==========================================================================
  // Reads behind an older write of their line
  // ==========================================================================
  // A read does not wait here for an older write of its line. It leaves with
  // its begins ahead, the count of its slice's writes in the write queue that
  // are older than it, up to its line's youngest older write, and the slice
  // holds it until as many begins that arrive after it have allocated.
  //
  // The places are compared a cycle early on the read that the head register
  // will hold, and registered. A FIFO place keeps its write until it leaves,
  // and the FIFO's head moves into the head register when that leaves or is
  // empty. A head that leaves in that cycle reaches the slice first, so it is
  // not counted, and writes accepted in that cycle are younger than every
  // queued read. The order of the places comes from write numbers only, so
  // the address compare from the port sees two gates more than a plain match.
  localparam int WR_PLACES = WR_FIFO + 1;

  function automatic logic [WR_PLACES-1:0] ahead_places(input read_entry_t read,
                                                        input logic wr_head_held,
                                                        input write_entry_t wr_head_entry,
                                                        input logic [WR_FIFO-1:0] fifo_held,
                                                        input logic [WR_FIFO*WR_W-1:0] fifo_held_data);
    write_entry_t           write    [WR_PLACES];
    logic [SEQ_W-1:0]       distance [WR_PLACES];
    logic [WR_PLACES-1:0]   older;
    logic [WR_PLACES-1:0]   line;
    logic [WR_PLACES-1:0]   not_later [WR_PLACES];
    for (int place = 0; place < WR_PLACES; place++) begin
      write[place]    = (place == 0) ? wr_head_entry : fifo_held_data[(place - 1)*WR_W +: WR_W];
      distance[place] = read.wseq - write[place].seq;
      older[place]    = ((place == 0) ? wr_head_held : fifo_held[(place - 1) % WR_FIFO])
                      && (distance[place] != '0) && (distance[place] <= SEQ_W'(WR_PLACES));
      line[place]     = write[place].addr == read.addr;
    end

    // A place counts when an older write of the line is no older than it
    for (int place = 0; place < WR_PLACES; place++) begin
      for (int other = 0; other < WR_PLACES; other++) begin
        not_later[place][other] = older[place] && older[other] && (distance[other] <= distance[place]);
      end
      ahead_places[place] = (write[place].addr[SLICE_W-1:0] == read.addr[SLICE_W-1:0])
                          && (|(not_later[place] & line));
    end
  endfunction

  logic [WR_PLACES-1:0] ahead_if_stay;
  logic [WR_PLACES-1:0] ahead_if_load;
  logic [WR_PLACES-1:0] ahead_next;
  logic [WR_PLACES-1:0] rd_ahead;
  logic                 fifo_head_ahead;
  logic                 wr_pushed;
  logic [WR_FIFO-1:0]   wr_newest;

  assign ahead_if_stay = ahead_places(rd_head, wr_head_valid, wr_head, wr_fifo_held, wr_fifo_held_data);
  assign ahead_if_load = ahead_places(rd_fifo_empty ? rd_in_entry : rd_fifo_data,
                                      wr_head_valid, wr_head, wr_fifo_held, wr_fifo_held_data);
  assign ahead_next    = rd_head_free ? ahead_if_load : ahead_if_stay;

  always_comb begin
    fifo_head_ahead = 1'b0;
    for (int place = 0; place < WR_FIFO; place++) begin
      fifo_head_ahead = fifo_head_ahead
                      || (ahead_next[place + 1] && (wr_fifo_place[place*($clog2(WR_FIFO)+1) +: $clog2(WR_FIFO)+1] == '0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ahead  <= '0;
      wr_pushed <= 1'b0;
    end else begin
      rd_ahead[WR_PLACES-1:1] <= ahead_next[WR_PLACES-1:1];
      rd_ahead[0]             <= wr_head_free ? fifo_head_ahead : ahead_next[0];
      wr_pushed               <= wr_fifo_push;
    end
  end

  // A place that the FIFO has just loaded holds a younger write than the one
  // compared there, when the FIFO was full and popped in the same cycle
  always_comb begin
    for (int place = 0; place < WR_FIFO; place++) begin
      wr_newest[place] = wr_pushed
                       && (wr_fifo_place[place*($clog2(WR_FIFO)+1) +: $clog2(WR_FIFO)+1]
                           == ($clog2(WR_FIFO)+1)'(wr_fifo_count - 1'b1));
    end
  end

  always_comb begin
    lookup_ahead = AHEAD_W'(rd_ahead[0] && wr_head_valid);
    for (int place = 0; place < WR_FIFO; place++) begin
      lookup_ahead = lookup_ahead + AHEAD_W'(rd_ahead[place + 1] && wr_fifo_held[place] && !wr_newest[place]);
    end
  end

  assign begin_slice = wr_head.addr[SLICE_W-1:0];
  assign begin_key   = wr_head.addr[ADDR_W-1:SLICE_W];
  assign begin_tag   = wr_head.tag;
  assign begin_seq   = wr_head.seq;
  assign wr_leave    = wr_head_valid & begin_ok[begin_slice] & wr_reads_done;
  assign begin_send  = wr_leave;

  // ==========================================================================
  // Fingerprint
  // ==========================================================================
  logic                hash_valid;
  logic [FP_W-1:0]     hash_fp;
  logic [SIDE_W-1:0]   hash_side;

  dtc_hash #(
    .SIDE_W (SIDE_W)
  ) u_hash (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (wr_accept),
    .in_data   (tl_wr_data),
    .in_side   ({wr_in_seq, tl_wr_unique, tl_wr_addr[SLICE_W-1:0]}),
    .out_valid (hash_valid),
    .out_fp    (hash_fp),
    .out_side  (hash_side)
  );

  // Only fp[40:0] selects the FP slice, set and partial fingerprint
  logic unused_fp;

  assign unused_fp = ^hash_fp[FP_W-1:41];

  // ==========================================================================
  // FP lookup queue
  // ==========================================================================
  logic                fpq_pop;
  logic [FPQ_W-1:0]    fpq_data;
  logic                fpq_empty;
  logic                fpq_full;
  logic [$clog2(FPQ_DEPTH+1)-1:0] fpq_count;
  logic [40:0]         fpq_fp;
  logic [SEQ_W-1:0]    fpq_seq;
  logic                fpq_unique;
  logic [SLICE_W-1:0]  fpq_lp_slice;
  logic [SEQ_W-1:0]    fpq_left;
  logic                fpq_begun;
  logic                rob_room;

  dtc_gated_fifo #(
    .WIDTH (FPQ_W),
    .DEPTH (FPQ_DEPTH)
  ) u_fpq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (hash_valid),
    .push_data ({hash_fp[40:0], hash_side}),
    .pop       (fpq_pop),
    .pop_data  (fpq_data),
    .empty     (fpq_empty),
    .full      (fpq_full),
    .count     (fpq_count)
  );

  assign fpq_fp       = fpq_data[FPQ_W-1 -: 41];
  assign fpq_seq      = fpq_data[SIDE_W-1 -: SEQ_W];
  assign fpq_unique   = fpq_data[SLICE_W];
  assign fpq_lp_slice = fpq_data[SLICE_W-1:0];

  // The lookup follows the remap begin of its write by at least one cycle.
  // The distance lies within the writes accepted and not yet issued here.
  assign fpq_left  = wr_out_seq - fpq_seq;
  assign fpq_begun = !fpq_left[SEQ_W-1] & (fpq_left != '0);
  assign fpq_pop   = !fpq_empty & fpq_begun & (fpq_unique | fplookup_ok[fpq_fp[2:0]]) & rob_room;

  assign fplookup_send  = fpq_pop & !fpq_unique;
  assign fplookup_slice = fpq_fp[2:0];
  assign fplookup_set   = fpq_fp[10:3];
  assign fplookup_pfp   = fpq_fp[40:11];
  assign fplookup_seq   = fpq_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_info_valid <= 1'b0;
    end else begin
      rob_info_valid <= fpq_pop;
    end
  end

  always_ff @(posedge clk) begin
    rob_info_seq      <= fpq_seq;
    rob_info_unique   <= fpq_unique;
    rob_info_lp_slice <= fpq_lp_slice;
    rob_info_fp_slice <= fpq_fp[2:0];
    rob_info_set      <= fpq_fp[10:3];
    rob_info_pfp      <= fpq_fp[40:11];
  end

  // ==========================================================================
  // Write admission counters
  // ==========================================================================
  // Writes from the FP queue's issue to the reorder buffer's retirement, and
  // writes from acceptance to the FP queue's issue. A write takes its reorder
  // entry when it leaves the FP queue, so the queue holds it while 32 writes
  // wait for retirement, and the hash and the queue take up a retirement
  // delay before tl_wr_ready falls. Retirements arrive one cycle late, which
  // only makes the limit conservative.
  logic [CNT_W-1:0]    rob_inflight;
  logic [CNT_W-1:0]    rob_inflight_base;
  logic [CNT_W-1:0]    fp_pending;
  logic [CNT_W-1:0]    fp_pending_base;

  assign rob_inflight_base = rob_inflight - CNT_W'(rob_retire);
  assign fp_pending_base   = fp_pending - CNT_W'(fpq_pop);
  assign rob_room          = rob_inflight_base < CNT_W'(ROB_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_inflight        <= '0;
      fp_pending          <= '0;
      write_accepted      <= 1'b0;
    end else begin
      rob_inflight        <= rob_inflight_base + CNT_W'(fpq_pop);
      fp_pending          <= fp_pending_base + CNT_W'(wr_accept);
      write_accepted      <= wr_accept;
    end
  end

  // ==========================================================================
  // Read window
  // ==========================================================================
  // Reads are counted per epoch of 32 read numbers until they leave the
  // merge. A read that opens an epoch is accepted only once every read of
  // the epoch four back has left, so no read in flight is more than
  // READ_WINDOW numbers old and the merge's ages never wrap.
  localparam int EPOCH_W     = 3;
  localparam int EPOCHS      = 1 << EPOCH_W;
  localparam int EPOCH_SIZE  = (1 << RSEQ_W) / EPOCHS;
  localparam int EPOCH_BACK  = READ_WINDOW / EPOCH_SIZE;
  localparam int EPOCH_CNT_W = $clog2(EPOCH_SIZE + 1);

  logic                   accept_seen;
  logic [EPOCH_W-1:0]     accept_epoch;
  logic                   done_seen;
  logic [EPOCH_W-1:0]     done_epoch;
  logic [EPOCH_CNT_W-1:0] epoch_count      [EPOCHS];
  logic [EPOCH_CNT_W-1:0] epoch_left       [EPOCHS];
  logic [EPOCH_CNT_W-1:0] epoch_count_next [EPOCHS];
  logic [EPOCHS-1:0]      epoch_drained;
  logic [RSEQ_W-1:0]      number_if_accept;
  logic [EPOCH_W-1:0]     accept_back;
  logic                   window_if_accept;
  logic                   window_if_idle;
  logic                   unused_done_rseq;

  // Acceptances are counted one cycle late, so the port handshake does not
  // reach the counters. Only the epoch being counted up sees the delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_seen <= 1'b0;
      done_seen   <= 1'b0;
    end else begin
      accept_seen <= rd_accept;
      done_seen   <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    accept_epoch <= rd_in_seq[RSEQ_W-1 -: EPOCH_W];
    done_epoch   <= read_done_rseq[RSEQ_W-1 -: EPOCH_W];
  end

  assign unused_done_rseq = ^read_done_rseq[RSEQ_W-EPOCH_W-1:0];

  for (genvar e = 0; e < EPOCHS; e++) begin : g_epoch
    assign epoch_left[e]       = epoch_count[e] - EPOCH_CNT_W'(done_seen & (done_epoch == EPOCH_W'(e)));
    assign epoch_count_next[e] = epoch_left[e] + EPOCH_CNT_W'(accept_seen & (accept_epoch == EPOCH_W'(e)));
    assign epoch_drained[e]    = epoch_left[e] == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        epoch_count[e] <= '0;
      end else begin
        epoch_count[e] <= epoch_count_next[e];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(done_seen & (done_epoch == EPOCH_W'(e)) & (epoch_count[e] == '0))) else $error("read of epoch %0d left twice", e);
        assert (epoch_count[e] <= EPOCH_CNT_W'(EPOCH_SIZE)) else $error("epoch %0d holds more reads than numbers", e);
      end
    end
  end

  // The epoch four back is never the one being counted up.
  function automatic logic window_open(input logic [RSEQ_W-1:0] number, input logic [EPOCHS-1:0] drained);
    logic [EPOCH_W-1:0] back;
    back = number[RSEQ_W-1 -: EPOCH_W] - EPOCH_W'(EPOCH_BACK);
    return (number[RSEQ_W-EPOCH_W-1:0] != '0) | drained[back];
  endfunction

  assign number_if_accept = rd_in_seq + 1'b1;
  assign accept_back      = rd_in_seq[RSEQ_W-1 -: EPOCH_W] - EPOCH_W'(EPOCH_BACK);
  assign window_if_accept = window_open(number_if_accept, epoch_drained);
  assign window_if_idle   = window_open(rd_in_seq, epoch_drained);

  // ==========================================================================
  // Registered ready signals
  // ==========================================================================
  // Each limit is evaluated for both outcomes of this cycle's handshake, so
  // that the port input only selects between two registered-side results.
  logic [$clog2(RD_FIFO+1):0] rd_queued_base;
  logic                rd_room_if_accept;
  logic                rd_room_if_idle;
  logic [$clog2(WR_FIFO+1):0] wr_queued_base;
  logic                wr_room_if_accept;
  logic                wr_room_if_idle;
  logic                alloc_room_if_accept;
  logic                alloc_room_if_idle;

  assign rd_queued_base    = ($clog2(RD_FIFO+1)+1)'(rd_fifo_count) + ($clog2(RD_FIFO+1)+1)'(rd_head_valid & !rd_leave);
  assign rd_room_if_accept = (rd_queued_base + 2) <= ($clog2(RD_FIFO+1)+1)'(RD_FIFO + 1);
  assign rd_room_if_idle   = (rd_queued_base + 1) <= ($clog2(RD_FIFO+1)+1)'(RD_FIFO + 1);

  assign wr_queued_base    = ($clog2(WR_FIFO+1)+1)'(wr_fifo_count) + ($clog2(WR_FIFO+1)+1)'(wr_head_valid & !wr_leave);
  assign wr_room_if_accept = ((wr_queued_base + 2) <= ($clog2(WR_FIFO+1)+1)'(WR_FIFO + 1)) &
                             ((fp_pending_base + 2) <= CNT_W'(FPQ_DEPTH));
  assign wr_room_if_idle   = ((wr_queued_base + 1) <= ($clog2(WR_FIFO+1)+1)'(WR_FIFO + 1)) &
                             ((fp_pending_base + 1) <= CNT_W'(FPQ_DEPTH));

  // The allocator's slack does not yet count last cycle's acceptance
  // (registered here) or this cycle's, so both are added back in.
  assign alloc_room_if_accept = write_accepted ? alloc_slack_ge3 : alloc_slack_ge2;
  assign alloc_room_if_idle   = write_accepted ? alloc_slack_ge2 : alloc_slack_ge1;

  // A skip request from the merge closes tl_rd_ready for one cycle
  logic                skip_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_seen   <= 1'b0;
      tl_rd_ready <= 1'b0;
      tl_wr_ready <= 1'b0;
    end else begin
      skip_seen   <= read_skip;
      tl_rd_ready <= traffic_enable & !skip_seen & (rd_accept ? (rd_room_if_accept & window_if_accept) : (rd_room_if_idle & window_if_idle));
      tl_wr_ready <= traffic_enable & (wr_accept ? (wr_room_if_accept & alloc_room_if_accept) : (wr_room_if_idle & alloc_room_if_idle));
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_fifo_push & rd_fifo_full & !rd_fifo_pop)) else $error("read FIFO overflow");
      assert (!(wr_fifo_push & wr_fifo_full & !wr_fifo_pop)) else $error("write FIFO overflow");
      assert (!(hash_valid & fpq_full & !fpq_pop)) else $error("FP queue overflow");
      assert (CNT_W'(fpq_count) <= fp_pending) else $error("FP queue holds a write that was never accepted");
      assert (rob_inflight <= CNT_W'(ROB_ENTRIES)) else $error("reorder buffer over-subscribed");
      assert (!(begin_send & (begin_seq != wr_out_seq))) else $error("remap begin out of order");
      assert (!(lookup_send & (lookup_rseq != rd_out_seq))) else $error("read lookup out of order");
      // The slices record a read and a begin that arrive together read first,
      // so an older begin of the read's line sent beside it must be counted
      assert (!(lookup_send & begin_send & ((begin_seq - rd_head.wseq) >= SEQ_W'(128)) & (wr_head.addr == rd_head.addr)
                & (lookup_ahead == '0)))
        else $error("remap begin sent beside a younger read of its line, which does not count it");
      assert (!(lookup_send & (lookup_ahead != AHEAD_W'($countones(ahead_if_stay)))))
        else $error("read left with %0d begins ahead, not the %0d of its line's older writes", lookup_ahead, $countones(ahead_if_stay));
      assert (!rd_head_valid | (rd_older_writes <= SEQ_W'(WR_FIFO + 1))) else $error("read head %0d writes ahead of the write queue", rd_older_writes);
      assert (!wr_head_valid | wr_older_reads[MARK_W-1] | (wr_older_reads <= MARK_W'(RD_FIFO + 1)))
        else $error("write head %0d reads from the read queue", wr_older_reads);
      assert (fpq_empty | (fpq_left <= SEQ_W'(FPQ_DEPTH))) else $error("FP queue head %0d writes behind its remap begin", fpq_left);
      assert (!(rd_accept & (rd_in_seq[RSEQ_W-EPOCH_W-1:0] == '0) & (epoch_count[accept_back] != '0))) else $error("read accepted outside the read window");
    end
  end

endmodule
