// ============================================================================
// dtc_slice_egress.sv  Response registers and credit counters of one slice
// ============================================================================
module dtc_slice_egress
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Read hits from the result register
  input  logic                result_valid,
  input  logic [PTR_W-1:0]    result_ptr,
  input  logic [TAG_W-1:0]    result_tag,
  input  logic [RSEQ_W-1:0]   result_rseq,
  input  logic                result_unmapped,
  input  logic                result_late,
  input  logic                read_in_flight,
  input  logic                read_in_flight_late,
  output logic                read_space,
  output logic                late_space,

  // Fill responses
  input  logic                fill_valid,
  input  logic [PTR_W-1:0]    fill_ptr,
  input  logic [TAG_W-1:0]    fill_tag,
  input  logic [RSEQ_W-1:0]   fill_rseq,
  input  logic                fill_unmapped,
  output logic                fill_grant,

  // Translated writes with their reference-count updates
  input  logic                write_valid,
  input  logic [PTR_W-1:0]    write_ptr,
  input  logic [TAG_W-1:0]    write_tag,
  input  logic                write_dup,
  input  logic [ENTRY_W-1:0]  write_entry,
  input  logic                refcnt_needed,
  input  logic                refcnt_inc_valid,
  input  logic [PTR_W-1:0]    refcnt_inc_ptr,
  input  logic                refcnt_dec_valid,
  input  logic [PTR_W-1:0]    refcnt_dec_ptr,
  output logic                write_grant,

  // Walk requests
  input  logic                walk_valid,
  input  logic [ENTRY_W-1:0]  walk_entry,
  input  logic                walk_level2,
  input  logic                walk_write,
  input  logic [KEY_W-1:0]    walk_key,
  input  logic [PTR_W-1:0]    walk_base,
  input  logic [PTR_W-1:0]    walk_wdata,
  output logic                walk_grant,

  // FP results
  input  logic                fp_valid,
  input  logic [SEQ_W-1:0]    fp_seq,
  input  logic                fp_hit,
  input  logic [PTR_W-1:0]    fp_ptr,
  output logic                fp_grant,

  // Returned credits
  input  logic                read_credit,
  input  logic                read_late_credit,
  input  logic                write_credit,
  input  logic                refcnt_credit,
  input  logic                fpresult_credit,
  input  logic                walk_credit,

  // Response ports
  output logic                rs_read_valid,
  output logic [PTR_W-1:0]    rs_read_ptr,
  output logic [TAG_W-1:0]    rs_read_tag,
  output logic                rs_read_unmapped,
  output logic [RSEQ_W-1:0]   rs_read_rseq,
  output logic                rs_read_late,
  output logic                rs_write_valid,
  output logic [PTR_W-1:0]    rs_write_ptr,
  output logic [TAG_W-1:0]    rs_write_tag,
  output logic                rs_write_dup,
  output logic [ENTRY_W-1:0]  rs_write_entry,
  output logic                rs_refcnt_valid,
  output logic                rs_refcnt_inc_valid,
  output logic [PTR_W-1:0]    rs_refcnt_inc_ptr,
  output logic                rs_refcnt_dec_valid,
  output logic [PTR_W-1:0]    rs_refcnt_dec_ptr,
  output logic                rs_fpresult_valid,
  output logic [SEQ_W-1:0]    rs_fpresult_seq,
  output logic                rs_fpresult_hit,
  output logic [PTR_W-1:0]    rs_fpresult_ptr,
  output logic                rs_walk_valid,
  output logic [ENTRY_W-1:0]  rs_walk_entry,
  output logic                rs_walk_level2,
  output logic                rs_walk_write,
  output logic [KEY_W-1:0]    rs_walk_key,
  output logic [PTR_W-1:0]    rs_walk_base,
  output logic [PTR_W-1:0]    rs_walk_wdata
);

  localparam int READ_DEPTH = 8;
  localparam int LATE_DEPTH = 4;
  localparam int READ_W     = PTR_W + TAG_W + RSEQ_W + 1;
  localparam int COUNT_W    = $clog2(READ_DEPTH + 1);
  localparam int CREDIT_W   = 4;

  logic [CREDIT_W-1:0]  read_credits;
  logic [CREDIT_W-1:0]  late_credits;
  logic [CREDIT_W-1:0]  write_credits;
  logic [CREDIT_W-1:0]  refcnt_credits;
  logic [CREDIT_W-1:0]  fpresult_credits;
  logic [CREDIT_W-1:0]  walk_credits;

  logic                 read_ok;
  logic                 read_direct;
  logic                 fifo_push;
  logic                 fifo_pop;
  logic                 fifo_empty;
  logic                 fifo_full;
  logic [COUNT_W-1:0]   fifo_count;
  logic [READ_W-1:0]    fifo_head;
  logic                 read_send;
  logic                 refcnt_send;
  logic                 fresh_result;
  logic                 fresh_send;
  logic                 late_ok;
  logic                 late_push;
  logic                 late_pop;
  logic                 late_empty;
  logic                 late_full;
  logic [$clog2(LATE_DEPTH+1)-1:0] late_count;
  logic [READ_W-1:0]    late_head;
  logic                 late_send;

  // ==========================================================================
  // Translated reads
  // ==========================================================================
  // New reads' hits go first, on credits of their own. Replays and fills
  // are late already and take the late credits in cycles that no hit uses,
  // so a late read never holds a hit here or in the top's read buffer.
  assign fresh_result = result_valid && !result_late;
  assign read_ok      = (read_credits != '0);
  assign read_direct  = fresh_result && read_ok && fifo_empty;
  assign fifo_push    = fresh_result && !read_direct;
  assign fifo_pop     = read_ok && !fifo_empty;
  assign fresh_send   = read_direct || fifo_pop;

  assign late_ok      = (late_credits != '0) && !fresh_send;
  assign late_push    = result_valid && result_late;
  assign late_pop     = late_ok && !late_empty;
  assign fill_grant   = late_ok && late_empty && fill_valid;
  assign late_send    = late_pop || fill_grant;
  assign read_send    = fresh_send || late_send;

  // Reads in the macro stage and the result register may still need a place
  assign read_space = (32'(fifo_count) + ((read_in_flight && !read_in_flight_late) ? 32'd1 : 32'd0)
                       + (fresh_result ? 32'd1 : 32'd0)) < READ_DEPTH;
  assign late_space = (32'(late_count) + ((read_in_flight && read_in_flight_late) ? 32'd1 : 32'd0)
                       + (late_push ? 32'd1 : 32'd0)) < LATE_DEPTH;

  dtc_gated_fifo #(
    .WIDTH (READ_W),
    .DEPTH (LATE_DEPTH)
  ) u_late_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (late_push),
    .push_data ({result_ptr, result_tag, result_rseq, result_unmapped}),
    .pop       (late_pop),
    .pop_data  (late_head),
    .empty     (late_empty),
    .full      (late_full),
    .count     (late_count)
  );

  dtc_gated_fifo #(
    .WIDTH (READ_W),
    .DEPTH (READ_DEPTH)
  ) u_read_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data ({result_ptr, result_tag, result_rseq, result_unmapped}),
    .pop       (fifo_pop),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      {rs_read_ptr, rs_read_tag, rs_read_rseq, rs_read_unmapped} <= fifo_head;
    end else if (late_pop) begin
      {rs_read_ptr, rs_read_tag, rs_read_rseq, rs_read_unmapped} <= late_head;
    end else if (read_direct) begin
      rs_read_ptr      <= result_ptr;
      rs_read_tag      <= result_tag;
      rs_read_rseq     <= result_rseq;
      rs_read_unmapped <= result_unmapped;
    end else if (fill_grant) begin
      rs_read_ptr      <= fill_ptr;
      rs_read_tag      <= fill_tag;
      rs_read_rseq     <= fill_rseq;
      rs_read_unmapped <= fill_unmapped;
    end
  end

  always_ff @(posedge clk) begin
    if (read_send) begin
      rs_read_late <= late_send;
    end
  end

  // ==========================================================================
  // Translated writes, reference counts, walks and FP results
  // ==========================================================================
  assign write_grant = write_valid && (write_credits != '0) && (!refcnt_needed || (refcnt_credits != '0));
  assign refcnt_send = write_grant && refcnt_needed;
  assign walk_grant  = walk_valid && (walk_credits != '0);
  assign fp_grant    = fp_valid && (fpresult_credits != '0);

  always_ff @(posedge clk) begin
    if (write_grant) begin
      rs_write_ptr        <= write_ptr;
      rs_write_tag        <= write_tag;
      rs_write_dup        <= write_dup;
      rs_write_entry      <= write_entry;
      rs_refcnt_inc_ptr   <= refcnt_inc_ptr;
      rs_refcnt_dec_ptr   <= refcnt_dec_ptr;
    end
    if (walk_grant) begin
      rs_walk_entry  <= walk_entry;
      rs_walk_level2 <= walk_level2;
      rs_walk_write  <= walk_write;
      rs_walk_key    <= walk_key;
      rs_walk_base   <= walk_base;
      rs_walk_wdata  <= walk_wdata;
    end
    if (fp_grant) begin
      rs_fpresult_seq <= fp_seq;
      rs_fpresult_hit <= fp_hit;
      rs_fpresult_ptr <= fp_ptr;
    end
  end

  // The two update flags are reset, so that they are never unknown at the
  // port, although the top reads them only with rs_refcnt_valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rs_refcnt_inc_valid <= 1'b0;
      rs_refcnt_dec_valid <= 1'b0;
    end else if (write_grant) begin
      rs_refcnt_inc_valid <= refcnt_inc_valid;
      rs_refcnt_dec_valid <= refcnt_dec_valid;
    end
  end

  // ==========================================================================
  // Valids and credit counters
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rs_read_valid     <= 1'b0;
      rs_write_valid    <= 1'b0;
      rs_refcnt_valid   <= 1'b0;
      rs_walk_valid     <= 1'b0;
      rs_fpresult_valid <= 1'b0;
      read_credits      <= CREDIT_W'(READ_CREDITS);
      late_credits      <= CREDIT_W'(LATE_CREDITS);
      write_credits     <= CREDIT_W'(WRITE_CREDITS);
      refcnt_credits    <= CREDIT_W'(REFCNT_CREDITS);
      fpresult_credits  <= CREDIT_W'(FPRESULT_CREDITS);
      walk_credits      <= CREDIT_W'(WALK_CREDITS);
    end else begin
      rs_read_valid     <= read_send;
      rs_write_valid    <= write_grant;
      rs_refcnt_valid   <= refcnt_send;
      rs_walk_valid     <= walk_grant;
      rs_fpresult_valid <= fp_grant;
      read_credits      <= read_credits - CREDIT_W'(fresh_send) + CREDIT_W'(read_credit);
      late_credits      <= late_credits - CREDIT_W'(late_send) + CREDIT_W'(read_late_credit);
      write_credits     <= write_credits - CREDIT_W'(write_grant) + CREDIT_W'(write_credit);
      refcnt_credits    <= refcnt_credits - CREDIT_W'(refcnt_send) + CREDIT_W'(refcnt_credit);
      fpresult_credits  <= fpresult_credits - CREDIT_W'(fp_grant) + CREDIT_W'(fpresult_credit);
      walk_credits      <= walk_credits - CREDIT_W'(walk_grant) + CREDIT_W'(walk_credit);
    end
  end

  // Checks start with the first reset. From a random start state the
  // registered reset reads high until the first edge. Only the checks
  // read this flag, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) checks_on <= 1'b1;
  end

  // Credit and queue checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (read_credits <= CREDIT_W'(READ_CREDITS))
        else $error("read credits above their limit");
      assert (late_credits <= CREDIT_W'(LATE_CREDITS))
        else $error("late read credits above their limit");
      assert (!(late_push && late_full && !late_pop))
        else $error("late translated-read queue overflow");
      assert (write_credits <= CREDIT_W'(WRITE_CREDITS))
        else $error("write credits above their limit");
      assert (refcnt_credits <= CREDIT_W'(REFCNT_CREDITS))
        else $error("reference-count credits above their limit");
      assert (fpresult_credits <= CREDIT_W'(FPRESULT_CREDITS))
        else $error("FP result credits above their limit");
      assert (walk_credits <= CREDIT_W'(WALK_CREDITS))
        else $error("walk credits above their limit");
      assert (!(fifo_push && fifo_full && !fifo_pop))
        else $error("translated-read queue overflow");
    end
  end

endmodule
