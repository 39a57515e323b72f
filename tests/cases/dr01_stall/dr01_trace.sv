// ============================================================================
// dr01_trace.sv  Slice 0 miss-status trace for the DR-01 phase
// ============================================================================
// Compiled only into diagnosis copies of the bench. It reads the design by
// hierarchical names, which the sign-off bench must not do.
module dr01_trace;

  import dtc_pkg::*;
  import dtc_tb_pkg::*;

  localparam int ENTRIES = MSHR_ENTRIES;

  int     period;
  bit     events_on;
  string  last_line [ENTRIES];
  longint count_wr_in, count_wr_out, count_rd_in, count_rd_out;
  longint count_walk_l1, count_walk_l2, count_walk_wr, count_walk_rsp;
  longint phase_l1, phase_l2, phase_wr;
  longint begins, busy_cycles [ENTRIES];

  initial begin
    period = 0;
    void'($value$plusargs("dr01_trace=%d", period));
    events_on = $test$plusargs("dr01_events");
  end

  // State names
  function automatic string state_name(int state);
    case (state)
      0:  return "WAIT";
      1:  return "LOOKUP";
      2:  return "WALK1";
      3:  return "WALK1W";
      4:  return "WALK2";
      5:  return "WALK2W";
      6:  return "FILL";
      7:  return "SENDRD";
      8:  return "PARK";
      9:  return "APPLY";
      10: return "SENDWR";
      11: return "WACC";
      12: return "WCMP";
      13: return "WBWRITE";
      default: return "?";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "rd";
      1: return "rm";
      2: return "wb";
      default: return "??";
    endcase
  endfunction

  // What the entry holds or waits for, by state
  function automatic string wait_name(int entry);
    int state;
    state = int'(dtc_tb.dut.u_slice_0.u_mshr.e_state[entry]);
    case (state)
      0:  begin
        if (dtc_tb.dut.u_slice_0.u_mshr.e_restart[entry]) return "restart register";
        if (dtc_tb.dut.u_slice_0.u_mshr.restart_valid && dtc_tb.dut.u_slice_0.u_mshr.restart_entry == entry)
          return "start";
        return $sformatf("entry %0d", dtc_tb.dut.u_slice_0.u_mshr.e_wait_on[entry]);
      end
      1:  return "lp result";
      2, 4, 13: return dtc_tb.dut.u_slice_0.u_egress.walk_credits == 0 ? "walk credit" : "walk grant";
      3, 5: return "walk word";
      6:  return "aux lane";
      7:  return "read credit";
      8:  return dtc_tb.dut.u_slice_0.u_mshr.e_complete[entry] ? "aux lane" : "remap complete";
      9:  return "aux lane";
      10: return "write credit";
      11: return "write accepted";
      12: return "compare";
      default: return "?";
    endcase
  endfunction

  function automatic string entry_line(int entry);
    string text;
    if (!dtc_tb.dut.u_slice_0.u_mshr.e_valid[entry])
      return dtc_tb.dut.u_slice_0.u_mshr.e_reserved[entry] ? "reserved" : "free";
    text = $sformatf("%s %s key %010h", kind_name(int'(dtc_tb.dut.u_slice_0.u_mshr.e_kind[entry])),
                     state_name(int'(dtc_tb.dut.u_slice_0.u_mshr.e_state[entry])),
                     {dtc_tb.dut.u_slice_0.u_mshr.e_key[entry], 3'b000});
    if (dtc_tb.dut.u_slice_0.u_mshr.e_victim_valid[entry])
      text = {text, $sformatf(" victim tag %0h", dtc_tb.dut.u_slice_0.u_mshr.e_victim_tag[entry])};
    if (dtc_tb.dut.u_slice_0.u_mshr.e_pin_valid[entry])
      text = {text, $sformatf(" pin way %0d", dtc_tb.dut.u_slice_0.u_mshr.e_pin_way[entry])};
    if (dtc_tb.dut.u_slice_0.u_mshr.e_lp_busy[entry]) text = {text, " aux busy"};
    return {text, ", waits for ", wait_name(entry)};
  endfunction

  function automatic string entry_code(int entry);
    string codes [14] = '{"Wt", "Lk", "W1", "w1", "W2", "w2", "Fi", "Sr", "Pk", "Ap", "Sw", "Wa", "Wc", "Wb"};
    if (!dtc_tb.dut.u_slice_0.u_mshr.e_valid[entry])
      return dtc_tb.dut.u_slice_0.u_mshr.e_reserved[entry] ? "rs" : "--";
    return codes[int'(dtc_tb.dut.u_slice_0.u_mshr.e_state[entry])];
  endfunction

  function automatic int held_count(int state);
    int count = 0;
    for (int slot = 0; slot < HELD_SLOTS; slot++)
      if (int'(dtc_tb.dut.u_slice_0.u_held.slot_state[slot]) == state) count++;
    return count;
  endfunction

  always @(posedge dtc_tb.clk) begin
    string line;
    int    free_count;

    if (dr01_phase) begin

      // Port and walk handshakes
      if (dtc_tb.tl_wr_valid && dtc_tb.tl_wr_ready) count_wr_in++;
      if (dtc_tb.sch_wr_valid && dtc_tb.sch_wr_ready) count_wr_out++;
      if (dtc_tb.tl_rd_valid && dtc_tb.tl_rd_ready) count_rd_in++;
      if (dtc_tb.sch_rd_valid && dtc_tb.sch_rd_ready) count_rd_out++;
      if (dtc_tb.walk_rsp_valid && dtc_tb.walk_rsp_ready) count_walk_rsp++;
      if (dtc_tb.dut.u_slice_0.u_mshr.walk_grant) begin
        if (dtc_tb.dut.u_slice_0.u_mshr.walk_write) begin
          count_walk_wr++;
          phase_wr++;
        end else if (dtc_tb.dut.u_slice_0.u_mshr.walk_level2) begin
          count_walk_l2++;
          phase_l2++;
        end else begin
          count_walk_l1++;
          phase_l1++;
        end
      end
      if (dtc_tb.dut.u_slice_0.u_mshr.begin_take) begins++;
      for (int entry = 0; entry < ENTRIES; entry++)
        if (dtc_tb.dut.u_slice_0.u_mshr.e_valid[entry]) busy_cycles[entry]++;

      // Entry changes
      if (events_on) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          line = entry_line(entry);
          if (line != last_line[entry]) begin
            $display("DR01 %0d e%0d %s", cycle, entry, line);
            last_line[entry] = line;
          end
        end
      end

      // Snapshot
      if (period > 0 && cycle % period == 0) begin
        free_count = 0;
        line = "";
        for (int entry = 0; entry < ENTRIES; entry++) begin
          line = {line, " ", entry_code(entry)};
          if (!dtc_tb.dut.u_slice_0.u_mshr.e_valid[entry] && !dtc_tb.dut.u_slice_0.u_mshr.e_reserved[entry])
            free_count++;
        end
        $display("DR01 %0d snap [%s ] free %0d walk credits %0d walk out %0d | held %0d/%0d/%0d rsv/held/ready | queues lookup %0d begin %0d complete %0d | begin turn %0d two free %0d aux %0d lock %0d restart %0d",
                 cycle, line, free_count,
                 dtc_tb.dut.u_slice_0.u_egress.walk_credits,
                 dtc_tb.dut.u_walker.outstanding == '0 ? 0 : $countones(dtc_tb.dut.u_walker.outstanding),
                 held_count(1), held_count(2), held_count(3),
                 dtc_tb.dut.u_slice_0.u_ingress.u_lookup_queue.pending,
                 dtc_tb.dut.u_slice_0.u_ingress.u_begin_queue.pending,
                 dtc_tb.dut.u_slice_0.u_ingress.u_complete_queue.pending,
                 dtc_tb.dut.u_slice_0.u_mshr.begin_turn,
                 dtc_tb.dut.u_slice_0.u_mshr.two_free,
                 dtc_tb.dut.u_slice_0.u_mshr.ax_valid,
                 dtc_tb.dut.u_slice_0.u_mshr.lock,
                 dtc_tb.dut.u_slice_0.u_mshr.restart_valid);
        $display("DR01 %0d ports tl_wr %0d/%0d tl_rd %0d/%0d walk_req %0d/%0d walk_rsp %0d/%0d sch_wr %0d/%0d sch_rd %0d/%0d | rob %0d | in window: wr %0d in %0d out, rd %0d in %0d out, slice-0 walks l1 %0d l2 %0d wr %0d, rsp %0d",
                 cycle, dtc_tb.tl_wr_valid, dtc_tb.tl_wr_ready, dtc_tb.tl_rd_valid, dtc_tb.tl_rd_ready,
                 dtc_tb.walk_req_valid, dtc_tb.walk_req_ready, dtc_tb.walk_rsp_valid, dtc_tb.walk_rsp_ready,
                 dtc_tb.sch_wr_valid, dtc_tb.sch_wr_ready, dtc_tb.sch_rd_valid, dtc_tb.sch_rd_ready,
                 dtc_tb.dut.u_ingress.rob_inflight,
                 count_wr_in, count_wr_out, count_rd_in, count_rd_out,
                 count_walk_l1, count_walk_l2, count_walk_wr, count_walk_rsp);
        count_wr_in = 0;
        count_wr_out = 0;
        count_rd_in = 0;
        count_rd_out = 0;
        count_walk_l1 = 0;
        count_walk_l2 = 0;
        count_walk_wr = 0;
        count_walk_rsp = 0;
      end
    end
  end

  // Phase totals, printed when the phase ends
  always @(negedge dr01_phase) begin
    longint busy;
    busy = 0;
    for (int entry = 0; entry < ENTRIES; entry++) busy += busy_cycles[entry];
    $display("DR01 phase totals: %0d begins, slice-0 walks: %0d level-1 reads, %0d level-2 reads, %0d writes; %0d entry-cycles busy",
             begins, phase_l1, phase_l2, phase_wr, busy);
  end

endmodule

bind dtc_tb dr01_trace u_dr01_trace ();
