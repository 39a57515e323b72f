// ============================================================================
// dtc_tb_monitor.sv  Port monitor and scoreboard
// ============================================================================
module dtc_tb_monitor
  import dtc_ref_pkg::*;
  import dtc_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,

  input logic         tl_rd_valid,
  input logic         tl_rd_ready,
  input logic [39:0]  tl_rd_addr,
  input logic [11:0]  tl_rd_tag,

  input logic         tl_wr_valid,
  input logic         tl_wr_ready,
  input logic [39:0]  tl_wr_addr,
  input logic [11:0]  tl_wr_tag,
  input logic         tl_wr_unique,
  input logic [511:0] tl_wr_data,

  input logic         sch_rd_valid,
  input logic         sch_rd_ready,
  input logic [31:0]  sch_rd_ptr,
  input logic [11:0]  sch_rd_tag,
  input logic         sch_rd_unmapped,

  input logic         sch_wr_valid,
  input logic         sch_wr_ready,
  input logic [31:0]  sch_wr_ptr,
  input logic [11:0]  sch_wr_tag,
  input logic         sch_wr_dup,

  input logic         sch_cmp_valid,
  input logic         sch_cmp_ready,
  input logic         sch_cmp_match,

  input logic         sch_rc_valid,
  input logic         sch_rc_ready,
  input logic         sch_rc_inc_valid,
  input logic [31:0]  sch_rc_inc_ptr,
  input logic         sch_rc_dec_valid,
  input logic [31:0]  sch_rc_dec_ptr,

  input logic         walk_req_valid,
  input logic         walk_req_ready,
  input logic [39:0]  walk_req_addr,
  input logic         walk_req_write,
  input logic [3:0]   walk_req_word,
  input logic [31:0]  walk_req_wdata,
  input logic [7:0]   walk_req_id,
  input logic         walk_rsp_valid,
  input logic         walk_rsp_ready
);

  // Cycles of reset before the outputs must be quiet
  localparam int RESET_GRACE = 4;

  // Channel state of the previous cycle
  logic         rd_pend;
  logic [44:0]  rd_payload;
  logic         wr_pend;
  logic [44:0]  wr_payload;
  logic         rc_pend;
  logic [65:0]  rc_payload;
  logic         walk_pend;
  logic [85:0]  walk_payload;

  int     reset_cycles;
  bit     trace;

  // Payload held by an output that has not been taken
  function automatic void check_stable(string name, logic pend, logic valid, logic [127:0] was,
                                       logic [127:0] now);
    if (!pend) return;
    if (!valid) fail($sformatf("%s_valid fell before its transfer", name));
    else if (was != now) fail($sformatf("%s payload changed before its transfer", name));
  endfunction

  initial begin
    trace     = $test$plusargs("trace");
    rd_pend   = 1'b0;
    wr_pend   = 1'b0;
    rc_pend   = 1'b0;
    walk_pend = 1'b0;
  end

  always @(posedge clk) begin
    logic [44:0] rd_now;
    logic [44:0] wr_now;
    logic [65:0] rc_now;
    logic [85:0] walk_now;
    dtc_read     read;
    cmp_t        result;

    cycle++;
    rd_now   = {sch_rd_ptr, sch_rd_tag, sch_rd_unmapped};
    wr_now   = {sch_wr_ptr, sch_wr_tag, sch_wr_dup};
    rc_now   = {sch_rc_inc_valid, sch_rc_inc_ptr, sch_rc_dec_valid, sch_rc_dec_ptr};
    walk_now = {walk_req_addr, walk_req_write, walk_req_word, walk_req_wdata, walk_req_id, 1'b0};

    if (!rst_n) begin
      if (reset_cycles == 0) begin
        model.core_reset();
        cmp_q.delete();
      end
      reset_cycles++;
      enable_allowed = 1'b0;
      rd_pend   = 1'b0;
      wr_pend   = 1'b0;
      rc_pend   = 1'b0;
      walk_pend = 1'b0;
    end else begin
      reset_cycles = 0;
    end

    // Quiet ports while the core is in reset and until ENABLE is written
    if (!enable_allowed && (rst_n || reset_cycles >= RESET_GRACE)) begin
      if (tl_rd_ready || tl_wr_ready || walk_rsp_ready || sch_cmp_ready)
        fail($sformatf("ready before ENABLE: tl_rd %0b tl_wr %0b walk_rsp %0b sch_cmp %0b",
                       tl_rd_ready, tl_wr_ready, walk_rsp_ready, sch_cmp_ready));
      if (sch_rd_valid || sch_wr_valid || sch_rc_valid || walk_req_valid)
        fail($sformatf("valid before ENABLE: sch_rd %0b sch_wr %0b sch_rc %0b walk_req %0b",
                       sch_rd_valid, sch_wr_valid, sch_rc_valid, walk_req_valid));
    end

    // Transfers, one line each, for debugging a failing run
    if (trace && rst_n) begin
      if (tl_rd_valid && tl_rd_ready) $display("TRACE %0d tl_rd %010h tag %03h", cycle, tl_rd_addr, tl_rd_tag);
      if (tl_wr_valid && tl_wr_ready)
        $display("TRACE %0d tl_wr %010h tag %03h unique %0b fp %016h", cycle, tl_wr_addr, tl_wr_tag,
                 tl_wr_unique, crc64(tl_wr_data));
      if (sch_rd_valid && sch_rd_ready) $display("TRACE %0d sch_rd tag %03h ptr %08h", cycle, sch_rd_tag, sch_rd_ptr);
      if (sch_wr_valid && sch_wr_ready)
        $display("TRACE %0d sch_wr tag %03h ptr %08h dup %0b", cycle, sch_wr_tag, sch_wr_ptr, sch_wr_dup);
      if (sch_cmp_valid && sch_cmp_ready) $display("TRACE %0d sch_cmp match %0b", cycle, sch_cmp_match);
      if (sch_rc_valid && sch_rc_ready)
        $display("TRACE %0d sch_rc inc %0b %08h dec %0b %08h", cycle, sch_rc_inc_valid, sch_rc_inc_ptr,
                 sch_rc_dec_valid, sch_rc_dec_ptr);
      if (walk_req_valid && walk_req_ready)
        $display("TRACE %0d walk_req %010h write %0b word %0d wdata %08h id %02h", cycle, walk_req_addr,
                 walk_req_write, walk_req_word, walk_req_wdata, walk_req_id);
    end

    if (rst_n) begin

      // Output protocol
      check_stable("sch_rd", rd_pend, sch_rd_valid, 128'(rd_payload), 128'(rd_now));
      check_stable("sch_wr", wr_pend, sch_wr_valid, 128'(wr_payload), 128'(wr_now));
      check_stable("sch_rc", rc_pend, sch_rc_valid, 128'(rc_payload), 128'(rc_now));
      check_stable("walk_req", walk_pend, walk_req_valid, 128'(walk_payload), 128'(walk_now));

      // Translated writes
      if (sch_wr_valid && !wr_pend) model.write_show(sch_wr_tag, sch_wr_ptr, sch_wr_dup, cycle);
      if (sch_wr_valid && sch_wr_ready) begin
        rc_mark_at_wr[sch_wr_ptr] = rc_transfers;
        if (model.write_accepted(sch_wr_tag, sch_wr_ptr, sch_wr_dup, cycle)) begin
          result.match = model.compare_expected();
          result.due   = cycle + (cmp_delay_once > 0 ? cmp_delay_once :
                                      rand_range(cmp_delay_min, cmp_delay_max));
          cmp_delay_once = 0;
          cmp_q.push_back(result);
        end
      end

      // Compare results
      if (sch_cmp_valid && sch_cmp_ready) begin
        model.compare_result(sch_cmp_match, cycle);
      end

      // Reference-count updates
      if (sch_rc_valid && sch_rc_ready) begin
        rc_transfers++;
        if (sch_rc_inc_valid) rc_mark_at_rc[sch_rc_inc_ptr] = rc_transfers;
        model.rc_update(sch_rc_inc_valid, sch_rc_inc_ptr, sch_rc_dec_valid, sch_rc_dec_ptr);
      end

      // Translated reads
      if (sch_rd_valid && !rd_pend) begin
        read = model.read_show(sch_rd_tag, sch_rd_ptr, sch_rd_unmapped, cycle);
        if (read != null) begin
          if (read_log_on) read_shown_log.push_back('{read.addr, read.accept_cycle, read.latency});
          last_latency = read.latency;
          if (!read.held && read.latency > latency_max_unheld) latency_max_unheld = read.latency;
          if (read.marked && !read.held) begin
            window_hits++;
            if (!latency_histogram.exists(read.latency)) latency_histogram[read.latency] = 0;
            latency_histogram[read.latency]++;
            if (read.latency > window_latency_max) window_latency_max = read.latency;
            if (read.latency > window_latency_by_slice[read.addr[dtc_pkg::SLICE_W-1:0]])
              window_latency_by_slice[read.addr[dtc_pkg::SLICE_W-1:0]] = read.latency;
          end
        end
      end
      if (sch_rd_valid && sch_rd_ready) begin
        if (model.read_by_tag.exists(sch_rd_tag)) read_done_last[model.read_by_tag[sch_rd_tag].addr] = cycle;
        model.read_done(sch_rd_tag, cycle);
      end

      // Walk requests
      if (walk_req_valid && walk_req_ready && window_on) window_walks++;
      if (walk_rsp_valid && walk_rsp_ready && walk_rsp_log_on) walk_rsp_log.push_back(cycle);

      // Ready lows
      if (ready_count_on && !tl_rd_ready) rd_ready_low_cycles++;
      if (ready_count_on && !tl_wr_ready) wr_ready_low_cycles++;

      // Accepted requests, the read first when both are taken in one cycle
      if (tl_rd_valid && tl_rd_ready) begin
        last_rd_accept = cycle;
        read_accept_last[tl_rd_addr] = cycle;
        if (read_log_on) read_log.push_back(cycle);
        model.read_accept(tl_rd_addr, tl_rd_tag, cycle);
        if (window_on) begin
          window_reads++;
          window_reads_by_slice[tl_rd_addr[dtc_pkg::SLICE_W-1:0]]++;
          model.read_by_tag[tl_rd_tag].marked = 1'b1;
        end
      end
      if (tl_wr_valid && tl_wr_ready) begin
        last_wr_accept = cycle;
        model.write_accept(tl_wr_addr, tl_wr_tag, tl_wr_data, tl_wr_unique, cycle);
        if (window_on) begin
          window_writes++;
          window_writes_by_slice[tl_wr_addr[dtc_pkg::SLICE_W-1:0]]++;
        end
      end

      rd_pend      = sch_rd_valid && !sch_rd_ready;
      rd_payload   = rd_now;
      wr_pend      = sch_wr_valid && !sch_wr_ready;
      wr_payload   = wr_now;
      rc_pend      = sch_rc_valid && !sch_rc_ready;
      rc_payload   = rc_now;
      walk_pend    = walk_req_valid && !walk_req_ready;
      walk_payload = walk_now;
    end

    collect_model_errors();
  end

endmodule
