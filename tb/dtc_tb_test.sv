// ============================================================================
// dtc_tb_test.sv  Test program of the testbench
// ============================================================================
package dtc_tb_test_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import dtc_ref_pkg::*;
  import dtc_tb_pkg::*;

  class dtc_tb_test;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:0] REG_CTRL        = 12'h000;
    localparam logic [11:0] REG_CMD         = 12'h004;
    localparam logic [11:0] REG_STATUS      = 12'h008;
    localparam logic [11:0] REG_TABLE_BASE  = 12'h00C;
    localparam logic [11:0] REG_ALLOC_BASE  = 12'h010;
    localparam logic [11:0] REG_ALLOC_LIMIT = 12'h014;
    localparam logic [11:0] REG_ALLOC_NEXT  = 12'h018;
    localparam logic [11:0] REG_ID          = 12'h01C;

    localparam logic [31:0] ID_VALUE        = 32'h4454_4301;

    localparam int ST_INIT_DONE = 0;
    localparam int ST_FLUSH     = 1;
    localparam int ST_FP_INV    = 2;
    localparam int ST_ALLOC_LOW = 3;
    localparam int ST_TABLE_ERR = 4;

    // Pointers of the initial table and of the allocator regions
    localparam ptr_t TABLE_PTR_BASE = 32'h0100_0000;
    localparam ptr_t REGION_BASE    = 32'h4000_0000;

    // Host line tags (addr[39:11]) whose level-1 words stay 0, and tags at the top
    localparam int ABSENT_TAG = 32'h0010_0000;
    localparam int HIGH_TAG   = 32'h1FFF_F000;

    string test_name;
    int    seed;
    ptr_t  table_ptr_next;

    function new(string name, int run_seed);
      test_name      = name;
      seed           = run_seed;
      table_ptr_next = TABLE_PTR_BASE;
    endfunction

    // ========================================================================
    // Helpers: time, APB and registers
    // ========================================================================

    // Waits resume at the clk or pclk edge that moves the count
    task cycles(int count);
      longint target;
      target = cycle + count;
      wait (cycle >= target);
    endtask

    task pclk_cycles(int count);
      longint target;
      target = pclk_count + count;
      wait (pclk_count >= target);
    endtask

    // One access through the APB agent; done is 0 when the APB reset cut it off
    task apb_try(bit write, logic [11:0] addr, logic [31:0] wdata,
                 output logic [31:0] rdata, output bit slverr, output bit done);
      apb_req_t request;
      int       ticket;
      ticket = apb_tickets;
      apb_tickets++;
      request.ticket = ticket;
      request.write  = write;
      request.addr   = addr;
      request.wdata  = wdata;
      apb_req_q.push_back(request);
      wait (apb_served > ticket);
      rdata  = apb_rsp[ticket].rdata;
      slverr = apb_rsp[ticket].slverr;
      done   = apb_rsp[ticket].done;
      apb_rsp.delete(ticket);
    endtask

    task apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                    output logic [31:0] rdata, output bit slverr);
      bit    done;
      string kind;
      kind = write ? "write" : "read";
      apb_try(write, addr, wdata, rdata, slverr, done);
      if (!done) fail($sformatf("APB %s of %03h did not complete", kind, addr));
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] data, bit expect_err = 1'b0);
      logic [31:0] rdata;
      bit slverr;
      apb_access(1'b1, addr, data, rdata, slverr);
      if (slverr != expect_err)
        fail($sformatf("APB write of %08h to %03h: pslverr %0b, expected %0b", data, addr, slverr, expect_err));
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_err = 1'b0);
      bit slverr;
      apb_access(1'b0, addr, '0, data, slverr);
      if (slverr != expect_err)
        fail($sformatf("APB read of %03h: pslverr %0b, expected %0b", addr, slverr, expect_err));
      if (slverr && data != 0)
        fail($sformatf("APB read of %03h with pslverr returned %08h, expected 0", addr, data));
    endtask

    task reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, expected, mask));
    endtask

    // Waits until every bit of mask in STATUS is clear
    task status_wait_clear(logic [31:0] mask, int max_polls, string what);
      logic [31:0] status;
      bit slverr;
      for (int i = 0; i < max_polls; i++) begin
        apb_access(1'b0, REG_STATUS, '0, status, slverr);
        if (!slverr && (status & mask) == 0) return;
      end
      fail($sformatf("%s: STATUS still %08h after %0d polls", what, status, max_polls));
    endtask

    task wait_init_done(int max_polls = 200);
      logic [31:0] status;
      bit slverr;
      for (int i = 0; i < max_polls; i++) begin
        apb_access(1'b0, REG_STATUS, '0, status, slverr);
        if (slverr && status != 0) fail($sformatf("APB read with pslverr returned %08h", status));
        if (!slverr && status[ST_INIT_DONE]) begin

          // INIT_DONE rises within 200 cycles of the release; the polls add at most 120
          if (init_check_pending && cycle - reset_release_cycle > 320)
            fail($sformatf("INIT_DONE first read %0d cycles after the core reset was released",
                           cycle - reset_release_cycle));
          init_check_pending = 1'b0;
          return;
        end
      end
      fail("STATUS.INIT_DONE never rose after the core reset");
    endtask

    // The model takes the region from the start of the ALLOC_LIMIT access, which loads it
    task load_region(ptr_t base, ptr_t limit);
      reg_write(REG_ALLOC_BASE, base);
      model.region_load(base, limit, cycle);
      reg_write(REG_ALLOC_LIMIT, limit);
    endtask

    // Registers, then ENABLE; the table base of the DRAM model follows TABLE_BASE
    task bring_up(ptr_t table_base, ptr_t alloc_base, ptr_t alloc_limit);
      wait_init_done();
      model.dram.table_base = table_base;
      model.epoch_dram.table_base = table_base;
      reg_write(REG_TABLE_BASE, table_base);
      load_region(alloc_base, alloc_limit);
      enable_allowed = 1'b1;
      reg_write(REG_CTRL, 32'h1);
    endtask

    task lp_flush(string what);
      reg_write(REG_CMD, 32'h1);
      status_wait_clear(32'h1 << ST_FLUSH, 400, what);
    endtask

    task fp_invalidate(string what);
      model.invalidate_start(cycle);
      reg_write(REG_CMD, 32'h2);
      model.invalidate_issued(apb_setup_cycle);
      status_wait_clear(32'h1 << ST_FP_INV, 400, what);
      model.invalidate_done(cycle);
    endtask

    // Asserted and released between clk edges
    task core_reset(int low_cycles);
      #(period_ns * 0.3);
      drive_rst_n = 1'b0;
      cycles(low_cycles);
      #(period_ns * 0.45);
      drive_rst_n = 1'b1;
      reset_release_cycle = cycle;
      init_check_pending = 1'b1;
    endtask

    // ========================================================================
    // Helpers: traffic
    // ========================================================================

    function addr_t line_addr(int tag, int set, int slice);
      return {29'(tag), 8'(set), 3'(slice)};
    endfunction

    // Every slice of sets [set_first, set_first+set_count) at one tag
    function void add_lines(ref addr_t lines[$], input int tag, input int set_first, input int set_count);
      for (int i = 0; i < set_count * 8; i++) lines.push_back(line_addr(tag, set_first + i / 8, i % 8));
    endfunction

    function void rd(addr_t addr);
      rd_req_t request;
      request.addr = addr;
      host_rd_q.push_back(request);
      host_rd_pushed++;
    endfunction

    function void wr(addr_t addr, line_t data, bit unique_write = 1'b0);
      wr_req_t request;
      request.addr = addr;
      request.data = data;
      request.unique_write = unique_write;
      host_wr_q.push_back(request);
      host_wr_pushed++;
    endfunction

    // Data with its fingerprint in a chosen FP slice
    function line_t line_for_fp_slice(int slice);
      line_t data;
      do data = rand_line(); while (int'(crc64(data) & 64'h7) != slice);
      return data;
    endfunction


    // Every request offered has left and every write has completed. The host queues and the
    // compare queue keep each request until its transfer, so empty queues mean nothing is offered.
    task wait_idle(int max_cycles, string what);
      longint limit;
      limit = cycle + max_cycles;
      while (cycle < limit) begin
        cycles(1);
        if (host_rd_q.size() == 0 && host_wr_q.size() == 0 && cmp_q.size() == 0 && model.idle()) begin
          cycles(4);
          if (model.idle()) begin
            if (host_rd_pushed != model.reads_accepted || host_wr_pushed != model.writes_accepted)
              fail($sformatf("%s: bench offered %0d reads and %0d writes, the model saw %0d and %0d",
                             what, host_rd_pushed, host_wr_pushed, model.reads_accepted,
                             model.writes_accepted));
            return;
          end
        end
      end
      issues_to_errors($sformatf("%s: not idle after %0d cycles", what, max_cycles));

      // Nothing more is learnt from a block that stopped answering
      stop_now = 1'b1;
      cycles(1);
    endtask

    // Walk requests stop, then the posted writes land
    task wait_walks_quiet(int quiet_cycles, int max_cycles, string what);
      longint limit;
      limit = cycle + max_cycles;
      while (cycle < limit) begin
        cycles(1);
        if (walk_responses.size() == 0 && cycle - walk_req_last >= quiet_cycles) begin
          walk_drain_posted();
          return;
        end
      end
      fail($sformatf("%s: walk requests still running after %0d cycles", what, max_cycles));
    endtask

    // Write every dirty line back and compare the table with the reference
    task flush_and_check(string what);
      int checked;
      wait_idle(10000, what);
      lp_flush(what);
      wait_walks_quiet(64, 10000, what);
      checked = model.table_check();
      collect_model_errors();
      note($sformatf("%s: table holds the reference pointer of all %0d written lines", what, checked));
    endtask

    task final_checks(string what);
      logic [31:0] next;
      wait_idle(10000, what);
      model.balance_check();
      reg_read(REG_ALLOC_NEXT, next);
      model.allocator_check(next);
      collect_model_errors();
    endtask

    // Fill the initial table: mapped, shared and unmapped words over tags [first, first+count)
    function void build_lines(int first_tag, int tag_count, int set_first, int set_count,
                                        int map_pct, int share_pct);
      addr_t addr;
      ptr_t  ptr;
      ptr_t  recent[$];
      for (int tag = first_tag; tag < first_tag + tag_count; tag++)
        for (int set = set_first; set < set_first + set_count; set++)
          for (int slice = 0; slice < 8; slice++) begin
            addr = line_addr(tag, set, slice);
            ptr = 0;
            if (chance(map_pct)) begin
              if (recent.size() != 0 && chance(share_pct)) begin
                ptr = recent[rand_range(0, recent.size() - 1)];
              end else begin
                table_ptr_next += ptr_t'(rand_range(1, 4));
                ptr = table_ptr_next;
                recent.push_back(ptr);
                if (recent.size() > 16) void'(recent.pop_front());
              end
            end
            model.dram.map(addr, ptr);
          end
    endfunction

    // Reads every line of the list once, so they are cached
    task preload(addr_t lines[$], string what);
      foreach (lines[i]) rd(lines[i]);
      wait_idle(15000, what);
    endtask

    // One read alone; returns its latency
    task lone_read(addr_t addr, output int latency);
      rd(addr);
      wait_idle(5000, "lone read");
      latency = last_latency;
    endtask

    // ========================================================================
    // Helpers: directed cases
    // ========================================================================

    // Tallies of the directed cases, kept as members: Verilator 5.046 can lose a write to a task
    // variable made in a loop that also calls a task, and these are read after their loops
    int tally[string];

    // Table lines that a walk of a host line reads
    function addr_t table_line1(addr_t host);
      return model.dram.level1_addr(host);
    endfunction

    function addr_t table_line2(addr_t host);
      return model.dram.level2_addr(model.dram.level1_word(host));
    endfunction

    // Both walk reads of a host line answered after a fixed latency
    function void fixed_walk(addr_t host, int latency);
      slow_line_latency[table_line1(host)] = latency;
      if (model.dram.level1_word(host) != 0) slow_line_latency[table_line2(host)] = latency;
    endfunction

    function void free_walk(addr_t host);
      slow_line_latency.delete(table_line1(host));
      if (model.dram.level1_word(host) != 0) slow_line_latency.delete(table_line2(host));
    endfunction

    // Every entry of a slice waits on a slow level-1 walk of an absent line. Reads beyond the
    // entry count wait in the slice's lookup queue and walk fast once they get an entry. Each
    // call takes lines that no earlier call cached.
    int    busy_tag = ABSENT_TAG;
    addr_t busy_lines[$];

    task busy_slice(int slice, int count, int latency, string what);
      addr_t line;
      busy_lines.delete();
      for (int i = 0; i < count; i++) begin
        line = line_addr(busy_tag + i % 4 + (i < dtc_pkg::MSHR_ENTRIES ? 0 : 4), 100 + i, slice);
        slow_line_latency[table_line1(line)] = i < dtc_pkg::MSHR_ENTRIES ? latency : 20;
        busy_lines.push_back(line);
        rd(line);
      end
      busy_tag += 8;
      for (int wait_cycles = 0; wait_cycles < 150 && walk_outstanding_in_slice(slice) < dtc_pkg::MSHR_ENTRIES;
           wait_cycles++)
        cycles(1);
      if (walk_outstanding_in_slice(slice) < dtc_pkg::MSHR_ENTRIES)
        fail($sformatf("%s: slice %0d had %0d walks outstanding; the case needs every entry busy",
                       what, slice, walk_outstanding_in_slice(slice)));
    endtask

    function void free_slice();
      foreach (busy_lines[i]) slow_line_latency.delete(table_line1(busy_lines[i]));
    endfunction

    // A read, then a write of the same line taken exactly one cycle later. Both are released
    // half a cycle after an edge, so the host drivers see them at the next edge in any simulator.
    task read_then_write(addr_t line, line_t data);
      host_hold = 1'b1;
      host_hold_wr = 1'b1;
      rd(line);
      wr(line, data);
      cycles(1);
      #(period_ns * 0.5);
      host_hold = 1'b0;
      cycles(1);
      #(period_ns * 0.5);
      host_hold_wr = 1'b0;
      cycles(3);
    endtask

    // Offered at an edge late enough to be taken in the given cycle when the port is ready
    task write_at(longint at, addr_t line, line_t data);
      wait (cycle >= at - 2);
      #(period_ns * 0.5);
      wr(line, data);
    endtask

    task read_at(longint at, addr_t line);
      wait (cycle >= at - 2);
      #(period_ns * 0.5);
      rd(line);
    endtask

    // Write-backs of a line seen on walk_req since a cycle
    function ptr_t writeback_ptr(addr_t host, longint from_cycle);
      writeback_t seen[$];
      if (writebacks.exists(host)) seen = writebacks[host];
      foreach (seen[i]) if (seen[i].cycle >= from_cycle) return seen[i].ptr;
      return '0;
    endfunction

    // ========================================================================
    // Cases: ordering with full entry files
    // ========================================================================

    // Second review, case 4: a write to a cached line and then reads of it, while every entry
    // of the slice is busy. With 16 slow misses the remap-begin waits in the slice; with 24 (the
    // second round) the lookup queue is full too and the write waits in the ingress.
    task case_sr4();
      addr_t line;
      int    fillers;
      for (int round = 0; round < 3; round++) begin
        fillers = round == 1 ? 24 : 16;
        busy_slice(round, fillers, 200, "SR-4");
        line = line_addr(0, 7 + round, round);
        wr(line, rand_line());
        cycles(4 + 3 * round);
        rd(line);
        cycles(5);
        rd(line);
        wait_idle(5000, "SR-4");
        free_slice();
      end
      note("case SR-4: write then reads of a cached line with every entry busy, 3 rounds");
    endtask

    // SP-2 and MC-1: a read and then a write of its line, while every entry of the slice is
    // busy. MC-1 takes the write one cycle after the read, with the line cached and then
    // uncached. With 24 slow misses (the last two rounds) the read also waits in the ingress.
    task case_mc1();
      addr_t line;
      int    level1_before;
      int    level2_before;
      int    slice;
      int    uncached;
      for (int round = 0; round < 4; round++) begin
        slice = round < 2 ? 0 : round + 3;
        uncached = round % 2;
        line = line_addr(uncached ? 7 : 0, 20 + round, slice);
        level1_before = walk_line_reads(table_line1(line));
        level2_before = walk_line_reads(table_line2(line));
        busy_slice(slice, round < 2 ? 16 : 24, 200, "MC-1");
        if (round < 3) begin
          read_then_write(line, rand_line());
          if (last_wr_accept - last_rd_accept != 1)
            fail($sformatf("MC-1: read and write of line %010h taken in cycles %0d and %0d; the case needs one cycle apart",
                           line, last_rd_accept, last_wr_accept));
        end else begin
          host_hold = 1'b1;
          rd(line);
          wr(line, rand_line());
          cycles(1);
          host_hold = 1'b0;
          cycles(3);
        end
        if (walk_outstanding_in_slice(slice) < dtc_pkg::MSHR_ENTRIES)
          fail("MC-1: an entry was freed before the read and write were taken; the case was not reached");
        rd(line);
        wait_idle(5000, "MC-1");
        free_slice();
        if (walk_line_reads(table_line1(line)) - level1_before != uncached ||
            walk_line_reads(table_line2(line)) - level2_before != uncached)
          fail($sformatf("MC-1: line %010h walked %0d times at level 1 and %0d at level 2, expected %0d",
                         line, walk_line_reads(table_line1(line)) - level1_before,
                         walk_line_reads(table_line2(line)) - level2_before, uncached));
      end
      note("case MC-1: read, then write one cycle later, with every entry busy, line cached and uncached");
    endtask

    // MC-6: four remaps pin the ways of a set while eleven fills of the set wait for a way, a
    // second read of a missing line waits on its fill, and a write takes the entry that fill frees
    task case_mc6();
      addr_t  set_lines[$];
      addr_t  line;
      addr_t  missing;
      longint start;
      int     pinned;

      for (int tag = 0; tag < 4; tag++) rd(line_addr(tag, 40, 0));
      wait_idle(2000, "MC-6 set");
      for (int tag = 0; tag < 4; tag++) set_lines.push_back(line_addr(tag, 40, 0));

      // 28 lookups in one FP slice ahead of the four remaps delay their completes
      for (int i = 0; i < 28; i++) wr(line_addr(0, i, 1 + i % 7), line_for_fp_slice(5));
      foreach (set_lines[i]) wr(set_lines[i], line_for_fp_slice(5));
      wait (model.writes_accepted == host_wr_pushed);
      walk_lat_min = 1;
      walk_lat_max = 4;
      start = cycle;
      for (int tag = 4; tag < 15; tag++) rd(line_addr(tag, 40, 0));
      missing = line_addr(5, 50, 0);
      rd(missing);
      rd(missing);
      wr(line_addr(0, 51, 0), rand_line());
      wait (host_rd_q.size() == 0);
      pinned = 0;
      foreach (set_lines[i]) if (!model.last_write[set_lines[i]].done) pinned++;
      wait_idle(5000, "MC-6");
      walk_lat_min = 1;
      walk_lat_max = 40;
      if (pinned == 0)
        fail("MC-6: the four remaps had completed before the fills were taken; the case was not reached");
      note($sformatf("case MC-6: %0d of 4 remaps in flight when the fills were taken, all requests done in %0d cycles",
                     pinned, cycle - start));
    endtask

    // ========================================================================
    // Cases: fingerprints
    // ========================================================================

    // Second review, case 1: four candidates whose lines wait on 200-cycle walks, so their first
    // writes have not reached the data path when the candidates are compared; a write and reads
    // of each candidate's line follow before the re-send
    task case_sr1(addr_t lines[$]);
      line_t data[4];
      int    mismatches;
      mismatches = model.mismatches;
      for (int i = 0; i < 4; i++) begin
        model.map_line(line_addr(9 + i, 100 + i, i), 32'h0);
        data[i] = rand_line();
        slow_line_latency[table_line1(line_addr(9 + i, 100 + i, i))] = 200;
        wr(line_addr(9 + i, 100 + i, i), data[i]);
      end
      cycles(40);
      for (int i = 0; i < 4; i++) begin
        wr(lines[96 + i], data[i]);
        cycles(rand_range(0, 6));
        rd(lines[96 + i]);
        wr(lines[96 + i], rand_line());
        rd(lines[96 + i]);
      end
      wait_idle(3000, "SR-1");
      for (int i = 0; i < 4; i++) slow_line_latency.delete(table_line1(line_addr(9 + i, 100 + i, i)));
      if (model.mismatches - mismatches < 1)
        fail("SR-1: no compare failed on a candidate whose line was not yet written; the case was not reached");
      note($sformatf("case SR-1: %0d of 4 candidates of unwritten lines failed their compare",
                     model.mismatches - mismatches));
    endtask

    // MC-2: FP_INVALIDATE written once 8, and in the second round 20, of a burst of 32 new
    // fingerprints of one FP slice have reached sch_wr, then the same data again to other lines.
    // No pointer seen on sch_wr before the CMD access may come back as a candidate. The 128
    // lines are not cached, so each write walks first.
    task case_mc2(addr_t lines[$]);
      line_t    data[$];
      dtc_write first;
      dtc_write again;
      longint   cmd_cycle;
      int       base;
      int       early;
      int       legal_hits;
      tally["MC-2 straddled"] = 0;
      for (int round = 0; round < 2; round++) begin
        base = 64 * round;
        data.delete();
        for (int i = 0; i < 32; i++) data.push_back(line_for_fp_slice(2 + round));
        foreach (data[i]) wr(lines[base + i], data[i]);
        for (int sent = 0; sent < 8 + 12 * round; ) begin
          cycles(1);
          sent = 0;
          foreach (data[i])
            if (model.last_write.exists(lines[base + i]) && model.last_write[lines[base + i]].sends != 0) sent++;
        end
        fp_invalidate("MC-2");
        cmd_cycle = model.invalidates[model.invalidates.size() - 1].cmd_cycle;
        wait_idle(3000, "MC-2 burst");
        early = 0;
        foreach (data[i]) if (model.last_write[lines[base + i]].first_cycle < cmd_cycle) early++;
        if (early > 0 && early < 32) tally["MC-2 straddled"]++;
        foreach (data[i]) wr(lines[base + 32 + i], data[i]);
        wait_idle(3000, "MC-2 again");
        legal_hits = 0;
        foreach (data[i]) begin
          first = model.last_write[lines[base + i]];
          again = model.last_write[lines[base + 32 + i]];
          if (again.first_dup && again.first_ptr == first.final_ptr) begin
            if (first.first_cycle < cmd_cycle)
              fail($sformatf("MC-2: write tag %03h got candidate %08h, sent on sch_wr before FP_INVALIDATE",
                             again.tag, again.first_ptr));
            else
              legal_hits++;
          end
        end
        note($sformatf("case MC-2 round %0d: %0d of 32 pointers on sch_wr before the CMD access, %0d later ones found again",
                       round, early, legal_hits));
      end
      if (tally["MC-2 straddled"] == 0)
        fail("MC-2: FP_INVALIDATE never fell inside a burst's translated writes; the case was not reached");
    endtask

    // ========================================================================
    // Cases: remaps, installs and held reads
    // ========================================================================

    // Second review, case 2: four cached lines of a set are being remapped when a write to a fifth
    // line of the set ends its walk and installs. In the second round sch_wr is stalled, so the
    // four ways stay pinned until after the fifth line's walk. The third round installs two
    // missing writes with the same walk latency into a set with one invalid way.
    task case_sr2();
      addr_t  set_lines[$];
      addr_t  fifth;
      addr_t  sixth;
      longint walk_end;
      tally["SR-2 pinned"] = 0;
      for (int round = 0; round < 3; round++) begin
        set_lines.delete();
        for (int tag = 1; tag <= (round == 2 ? 3 : 4); tag++) set_lines.push_back(line_addr(tag, 110 + round, 1));
        preload(set_lines, "SR-2 set");
        fifth = line_addr(5 + round, 110 + round, 1);
        if (round < 2) begin
          walk_lat_min = 80;
          walk_lat_max = 120;
          wr_stall = round == 1;
          wr(fifth, rand_line());
          cycles(5);
          foreach (set_lines[i]) wr(set_lines[i], rand_line());
          walk_lat_min = 1;
          walk_lat_max = 40;
          if (round == 1) begin
            for (int wait_cycles = 0; wait_cycles < 400 && walk_rsp_cycle(table_line2(fifth), 1) < 0; wait_cycles++)
              cycles(1);
            cycles(20);
            wr_stall = 1'b0;
          end
        end else begin
          sixth = line_addr(8, 110 + round, 1);
          fixed_walk(fifth, 30);
          fixed_walk(sixth, 30);
          wr(fifth, rand_line());
          wr(sixth, rand_line());
        end
        wait_idle(3000, "SR-2");
        if (round == 1) begin
          walk_end = walk_rsp_cycle(table_line2(fifth), 1);
          tally["SR-2 pinned"] = walk_end >= 0;
          foreach (set_lines[i]) if (model.last_write[set_lines[i]].done_cycle < walk_end) tally["SR-2 pinned"] = 0;
        end
        foreach (set_lines[i]) rd(set_lines[i]);
        rd(fifth);
        if (round == 2) begin
          rd(sixth);
          free_walk(fifth);
          free_walk(sixth);
        end
        wait_idle(3000, "SR-2 reads");
      end
      if (tally["SR-2 pinned"] == 0)
        fail("SR-2: the fifth line's walk did not end while the four remaps were in flight; the case was not reached");
      note("case SR-2: install of a fifth line while the four ways were pinned, and two installs into one invalid way");
    endtask

    // Second review, case 3: an install over four dirty lines with sch_wr stalled 300 cycles,
    // and reads of the victims meanwhile
    task case_sr3();
      addr_t set_lines[$];
      int    writes_before;
      for (int round = 0; round < 2; round++) begin
        set_lines.delete();
        for (int tag = 1; tag <= 4; tag++) set_lines.push_back(line_addr(tag, 120 + round, 2));
        foreach (set_lines[i]) wr(set_lines[i], rand_line());
        wait_idle(3000, "SR-3 dirty set");
        writes_before = walk_writes;
        wr_stall = 1'b1;
        wr(line_addr(6 + round, 120 + round, 2), rand_line());
        cycles(60);
        foreach (set_lines[i]) rd(set_lines[i]);
        cycles(240);
        wr_stall = 1'b0;
        wait_idle(3000, "SR-3");
        for (int wait_cycles = 0; wait_cycles < 500 && walk_writes == writes_before; wait_cycles++) cycles(1);
        if (walk_writes == writes_before)
          fail("SR-3: an install over four dirty lines made no write-back; the case was not reached");
        foreach (set_lines[i]) rd(set_lines[i]);
        wait_idle(3000, "SR-3 reads");
      end
      note("case SR-3: install over four dirty lines with sch_wr stalled 300 cycles, 2 rounds");
    endtask

    // MC-3: a write to one dirty line X of a full set and a read miss of a fifth line of the set,
    // with the other three ways pinned by remaps that wait on a stalled sch_wr, so the fill can
    // only take X's way. The write is taken 35 to 40 cycles after the read, around the fill's
    // install, so the fill lands at a different point around the write's LP read in each round.
    // In every other round reads of the same LP half take the read lane meanwhile.
    task case_mc3();
      addr_t  set_lines[$];
      addr_t  line;
      addr_t  fifth;
      longint start;
      longint at;
      int     level2_before;
      tally["MC-3 reached"] = 0;
      tally["MC-3 evicted"] = 0;
      walk_lat_min = 1;
      walk_lat_max = 4;
      for (int round = 0; round < 6; round++) begin
        set_lines.delete();
        for (int tag = 1; tag <= 4; tag++) set_lines.push_back(line_addr(tag, 64 + round, 0));
        foreach (set_lines[i]) wr(set_lines[i], rand_line());
        wait_idle(2000, "MC-3 dirty set");
        line = set_lines[0];
        fifth = line_addr(5, 64 + round, 0);
        fixed_walk(fifth, 2);
        level2_before = walk_line_reads(table_line2(line));
        start = cycle;
        wr_stall = 1'b1;
        for (int i = 1; i < 4; i++) wr(set_lines[i], rand_line());
        cycles(30);
        at = cycle + 6;
        read_at(at, fifth);
        if (round % 2 == 0) for (int i = 0; i < 40; i++) rd(line_addr(0, i % 16, 0));
        write_at(at + 35 + round, line, rand_line());
        cycles(80);
        wr_stall = 1'b0;
        wait_idle(2000, "MC-3");
        free_walk(fifth);
        if (writebacks_since(line, start) > 1)
          fail($sformatf("MC-3: line %010h written back %0d times", line, writebacks_since(line, start)));
        if (walk_line_reads(table_line2(line)) != level2_before) begin
          tally["MC-3 evicted"]++;
          if (model.last_write[line].accept_cycle < read_done_last[fifth]) tally["MC-3 reached"]++;
        end
        rd(line);
        wait_idle(2000, "MC-3 read");
      end
      walk_lat_min = 1;
      walk_lat_max = 40;
      if (tally["MC-3 reached"] == 0)
        fail("MC-3: no fill took X's way while the write to X was in flight; the case was not reached");
      note($sformatf("case MC-3: the fill took X's way in %0d of 6 rounds, %0d of them with the write taken before the fill's translated read",
                     tally["MC-3 evicted"], tally["MC-3 reached"]));
    endtask

    // MC-4: a read held on the first of two writes to X, while fills of the set wait for a way. All
    // four ways are pinned by writes that wait on a stalled sch_wr. sch_wr then takes only X's
    // first write, so X's way is the one to be unpinned and X becomes a victim before the read
    // replays.
    task case_mc4();
      addr_t  set_lines[$];
      longint start;
      tally["MC-4 victims"] = 0;
      for (int round = 0; round < 3; round++) begin
        set_lines.delete();
        for (int tag = 1; tag <= 4; tag++) set_lines.push_back(line_addr(tag, 90 + round, 1));
        preload(set_lines, "MC-4 set");
        walk_lat_min = 1;
        walk_lat_max = 4;
        start = cycle;
        wr_stall = 1'b1;
        foreach (set_lines[i]) wr(set_lines[i], rand_line());
        cycles(30);
        rd(set_lines[0]);
        cycles(2);
        wr(set_lines[0], rand_line());
        rd(line_addr(5, 90 + round, 1));
        rd(line_addr(6, 90 + round, 1));
        cycles(40);

        // sch_wr ready for one cycle, which takes the first write, then 20 cycles later for good
        #(period_ns * 0.5);
        wr_stall = 1'b0;
        cycles(1);
        #(period_ns * 0.5);
        wr_stall = 1'b1;
        cycles(20);
        wr_stall = 1'b0;
        wait_idle(3000, "MC-4");
        walk_lat_min = 1;
        walk_lat_max = 40;
        if (writebacks_since(set_lines[0], start) != 0) tally["MC-4 victims"]++;
        foreach (set_lines[i]) rd(set_lines[i]);
        wait_idle(2000, "MC-4 reads");
      end
      if (tally["MC-4 victims"] == 0)
        fail("MC-4: X was never written back as a victim while its read was held; the case was not reached");
      note($sformatf("case MC-4: X was made a victim in %0d of 3 rounds", tally["MC-4 victims"]));
    endtask

    // MC-8: reads of X taken in every cycle from 12 cycles before to 4 after the sch_wr handshake
    // of a write to X, with the handshake moved by one cycle in each round
    task case_mc8(addr_t lines[$]);
      addr_t  line;
      longint start;
      longint handshake;
      for (int round = 0; round < 3; round++) begin
        line = lines[40 + round];
        wr_stall = 1'b1;
        wr(line, rand_line());
        cycles(30);
        read_log.delete();
        read_log_on = 1'b1;
        host_hold = 1'b1;
        for (int i = 0; i < 17; i++) rd(line);
        start = cycle + 3;
        wait (cycle >= start - 2);
        #(period_ns * 0.5);
        host_hold = 1'b0;
        wait (cycle >= start + 12 - round - 2);
        #(period_ns * 0.5);
        wr_stall = 1'b0;
        wait_idle(2000, "MC-8");
        read_log_on = 1'b0;
        handshake = model.last_write[line].first_cycle;
        if (read_log.size() != 17 || read_log[16] - read_log[0] != 16)
          fail($sformatf("MC-8: the 17 reads were not taken in consecutive cycles (%0d taken)", read_log.size()));
        else if (read_log[0] > handshake - 10 || read_log[16] < handshake + 2)
          fail($sformatf("MC-8: reads taken from %0d to %0d cycles around the sch_wr handshake; the case was not reached",
                         read_log[0] - handshake, read_log[16] - handshake));
        else
          note($sformatf("case MC-8 round %0d: reads taken from %0d to %0d cycles around the sch_wr handshake",
                         round, read_log[0] - handshake, read_log[16] - handshake));
      end
    endtask

    // ========================================================================
    // Cases: write-backs, the table and LP_FLUSH
    // ========================================================================

    // Second review, case 6: a dirty line is read right after each read that may evict it, and
    // its write-back is held by the responder, so the walk read of the line meets the posted write
    task case_sr6();
      addr_t victim;
      addr_t victim_table;
      int    victim_writes;
      int    victim_reads;
      int    reads_behind;
      victim = line_addr(0, 20, 4);
      victim_table = table_line2(victim);
      victim_writes = walk_line_writes(victim_table);
      victim_reads = walk_line_reads(victim_table);
      reads_behind = walk_reads_behind;
      walk_wr_delay = 200;
      for (int round = 0; round < 8; round++) begin
        wr(victim, rand_line());
        wait_idle(2000, "SR-6");
        for (int tag = 1; tag <= 4; tag++) begin
          rd(line_addr(tag + 4 * round, 20, 4));
          rd(victim);
        end
        wait_idle(3000, "SR-6 reread");
      end
      walk_wr_delay = 40;
      if (walk_line_writes(victim_table) == victim_writes || walk_line_reads(victim_table) == victim_reads)
        fail("SR-6: the dirty victim was never written back and walked again; the case was not reached");
      if (walk_reads_behind == reads_behind)
        fail("SR-6: no walk read met a posted write of its line; the case was not reached");
      note($sformatf("case SR-6: %0d write-backs of the victim, %0d walk reads met a posted write of their line",
                     walk_line_writes(victim_table) - victim_writes, walk_reads_behind - reads_behind));
    endtask

    // Probe lines of the LP_FLUSH races. MC-7 lines X are in slices 1 to 4, three sets each, and
    // MC-9 sets in slices 5 to 7, four sets each; MC-5 keeps slice 0 to itself. The sets are far
    // apart in the sweep and shifted by 3 per slice, so no two write-backs meet at walk_req. An
    // MC-9 set holds X dirty and three clean lines, and its fifth line is read during the flush.
    function addr_t probe_line(int kind, int index, int tag);
      int sets[4] = '{100, 160, 220, 40};
      int slice;
      slice = kind == 0 ? 1 + index / 3 : 5 + index / 4;
      return line_addr(tag, sets[kind == 0 ? index % 3 : index % 4] + 3 * slice, slice);
    endfunction

    function int probe_slice(int kind, int index);
      return kind == 0 ? 1 + index / 3 : 5 + index / 4;
    endfunction

    // Offsets and calibrated write-back walks of the probes, in cycles from the CMD access
    int     probe_write_offset[12];
    int     probe_fill_offset[12];
    longint probe_write_walk[12];
    longint probe_fill_walk[12];
    int     probe_fill_delay;
    int     probes_pushed;
    longint probe_setup;

    // One LP_FLUSH with MC-7 writes and MC-9 reads timed from the calibrated write-back walks.
    // The calibration flush records those walks instead, and runs MC-5.
    task flush_probes(bit calibrate, int fill_tag);
      longint start;
      start = cycle;
      probes_pushed = 0;
      fork
        reg_write(REG_CMD, 32'h1);
        begin
          wait (apb_setup_cycle >= start);
          probe_setup = apb_setup_cycle;
          if (!calibrate)
            for (int k = 0; k < 12; k++) begin
              automatic int     index = k;
              automatic longint at_write = probe_setup + probe_write_walk[k] + probe_write_offset[k];
              automatic longint at_read = probe_setup + probe_fill_walk[k] - probe_fill_delay + probe_fill_offset[k];
              fork
                begin
                  write_at(at_write, probe_line(0, index, 1), rand_line());
                  probes_pushed++;
                end
                begin
                  read_at(at_read, probe_line(1, index, fill_tag));
                  probes_pushed++;
                end
              join_none
            end
        end
        if (calibrate) case_mc5(start);
      join
      status_wait_clear(32'h1 << ST_FLUSH, 400, "flush probes");
      if (!calibrate) wait (probes_pushed == 24);
      wait_idle(5000, "flush probes");
      wait_walks_quiet(64, 5000, "flush probes");
      if (calibrate)
        for (int k = 0; k < 12; k++) begin
          probe_write_walk[k] = walk_read_cycle(table_line1(probe_line(0, k, 1)), probe_slice(0, k)) - probe_setup;
          probe_fill_walk[k] = walk_read_cycle(table_line1(probe_line(1, k, 1)), probe_slice(1, k)) - probe_setup;
          if (probe_write_walk[k] <= 0 || probe_fill_walk[k] <= 0)
            fail($sformatf("flush probes: probe %0d was not written back by the calibration flush", k));
        end
    endtask

    // MC-5, inside the calibration flush: the flush writes X back with P1 and the responder holds
    // that walk write until X is read. A write then remaps X to P2 with an LP hit, fills of X's
    // set evict it, and X is read again while both walk writes of its table word are posted.
    task case_mc5(longint start);
      addr_t line;
      int    posted;
      line = line_addr(1, 24, 0);
      walk_hold_next[table_line2(line)] = 2000;
      for (int wait_cycles = 0; wait_cycles < 1500 && writebacks_since(line, start) == 0; wait_cycles++) cycles(1);
      if (writebacks_since(line, start) == 0) begin
        fail("MC-5: LP_FLUSH did not write the line back; the case was not reached");
        return;
      end
      wr(line, rand_line());
      wait (model.last_write[line].done);

      // Fills at uneven gaps, so the victim choice does not repeat with the gap
      for (int tag = 5; tag < 21 && writebacks_since(line, start) < 2; tag++) begin
        cycles(rand_range(0, 7));
        rd(line_addr(tag, 24, 0));
        for (int wait_cycles = 0; wait_cycles < 100 && host_rd_q.size() != 0; wait_cycles++) cycles(1);
        for (int wait_cycles = 0; wait_cycles < 60 && writebacks_since(line, start) < 2; wait_cycles++) cycles(1);
      end
      posted = walk_posted_count(table_line2(line));
      rd(line);
      wait_idle(2000, "MC-5");
      if (writebacks_since(line, start) != 2 || posted != 2)
        fail($sformatf("MC-5: %0d write-backs of the line, %0d walk writes of its table line posted at its read; the case needs 2 and 2",
                       writebacks_since(line, start), posted));
      else if (model.dram.lookup(line) != model.current_ptr(line))
        fail($sformatf("MC-5: table word of line %010h holds %08h after its read, expected %08h",
                       line, model.dram.lookup(line), model.current_ptr(line)));
      else
        note($sformatf("case MC-5: write-backs %08h then %08h posted together, the read after them returned %08h",
                       writebacks[line][writebacks[line].size() - 2].ptr,
                       writebacks[line][writebacks[line].size() - 1].ptr, model.current_ptr(line)));
    endtask

    // MC-7 and MC-9: a calibration flush, then a flush with offsets 3 cycles apart over 33 cycles,
    // then one with MC-7 offsets 2 cycles apart and MC-9 offsets 1 cycle apart around the points
    // where, in the first flush, the MC-7 writes started to lose the race and the MC-9 fills
    // started to land after X's write-back walk
    task case_flush_races();
      longint setup;
      longint measured;
      addr_t  line;
      addr_t  fifth;
      dtc_write write;
      addr_t  timing_line;
      int     reads_before;

      walk_lat_min = 1;
      walk_lat_max = 4;

      // Three clean lines in each MC-9 set, the MC-5 set full, then every X dirty
      for (int k = 0; k < 12; k++) for (int tag = 2; tag <= 4; tag++) rd(probe_line(1, k, tag));
      for (int tag = 2; tag <= 4; tag++) rd(line_addr(tag, 24, 0));
      wait_idle(3000, "flush races set-up");

      // Cycles from a fill's read to its level-2 walk response, with both walks fixed at 2 cycles
      timing_line = line_addr(6, 30, 3);
      fixed_walk(timing_line, 2);
      rd(timing_line);
      wait_idle(1000, "flush races timing");
      probe_fill_delay = int'(walk_rsp_cycle(table_line2(timing_line), 3) - read_accept_last[timing_line]);
      free_walk(timing_line);
      for (int k = 0; k < 12; k++) begin
        wr(probe_line(0, k, 1), rand_line());
        wr(probe_line(1, k, 1), rand_line());
      end
      wr(line_addr(1, 24, 0), rand_line());
      wait_idle(3000, "flush races dirty");
      flush_probes(1'b1, 0);

      tally["MC-9 lowest"] = 1000;
      tally["MC-9 highest"] = -1000;
      tally["MC-9 fills first"] = 0;
      tally["MC-9 flush first"] = 0;
      tally["MC-9 turn"] = 1000;
      for (int pass = 0; pass < 2; pass++) begin
        tally["MC-7 newer"] = -1000;
        tally["MC-7 older"] = 1000;
        for (int k = 0; k < 12; k++) begin
          if (pass == 0) begin
            probe_write_offset[k] = -30 + 3 * k;
            probe_fill_offset[k] = -20 + 3 * k;
          end else begin
            probe_write_offset[k] = tally["MC-7 turn"] - 14 + 2 * k;
            probe_fill_offset[k] = tally["MC-9 turn"] - 6 + k;
          end
          fixed_walk(probe_line(1, k, 5 + pass), 2);
        end
        for (int k = 0; k < 12; k++) begin
          wr(probe_line(0, k, 1), rand_line());
          wr(probe_line(1, k, 1), rand_line());
        end
        if (pass == 0) wr(line_addr(ABSENT_TAG + 77, 33, 5), rand_line());
        wait_idle(3000, "flush races dirty");
        if (pass == 0) model.lost_line[line_addr(ABSENT_TAG + 77, 33, 5)] = 1'b1;
        flush_probes(1'b0, 5 + pass);
        setup = probe_setup;

        // MC-7: one write-back of X per flush, with the pointer before or after the write
        for (int k = 0; k < 12; k++) begin
          line = probe_line(0, k, 1);
          write = model.last_write[line];
          measured = write.accept_cycle - setup - probe_write_walk[k];
          if (writebacks_since(line, setup) != 1)
            fail($sformatf("MC-7: line %010h written back %0d times by one flush", line, writebacks_since(line, setup)));
          else if (writeback_ptr(line, setup) == write.old_ptr && measured < tally["MC-7 older"])
            tally["MC-7 older"] = int'(measured);
          else if (writeback_ptr(line, setup) == write.final_ptr && writeback_ptr(line, setup) != write.old_ptr &&
                   measured > tally["MC-7 newer"])
            tally["MC-7 newer"] = int'(measured);
        end

        // MC-9: one write-back of X per flush, and the fifth line still cached afterwards
        for (int k = 0; k < 12; k++) begin
          line = probe_line(1, k, 1);
          fifth = probe_line(1, k, 5 + pass);
          measured = walk_rsp_cycle(table_line2(fifth), probe_slice(1, k)) - setup - probe_fill_walk[k];
          if (measured < tally["MC-9 lowest"]) tally["MC-9 lowest"] = int'(measured);
          if (measured > tally["MC-9 highest"]) tally["MC-9 highest"] = int'(measured);
          if (writebacks_since(line, setup) != 1)
            fail($sformatf("MC-9: line %010h written back %0d times by one flush", line, writebacks_since(line, setup)));
          if (walk_rsp_cycle(table_line2(fifth), probe_slice(1, k)) < walk_read_cycle(table_line1(line), probe_slice(1, k))) begin
            tally["MC-9 fills first"]++;
          end else begin
            tally["MC-9 flush first"]++;
            if (pass == 0 && measured < tally["MC-9 turn"]) tally["MC-9 turn"] = int'(measured);
          end
          free_walk(fifth);
          reads_before = walk_line_reads(table_line1(fifth));
          rd(fifth);
          wait_idle(1000, "MC-9 reread");
          if (walk_line_reads(table_line1(fifth)) != reads_before)
            fail($sformatf("MC-9: line %010h missed after its fill during LP_FLUSH", fifth));
        end

        if (pass == 0) begin
          if (tally["MC-7 newer"] == -1000 || tally["MC-7 older"] == 1000)
            fail($sformatf("MC-7: the writes did not straddle the flush's read (latest newer pointer %0d, earliest older %0d); the case was not reached",
                           tally["MC-7 newer"], tally["MC-7 older"]));
          tally["MC-7 turn"] = tally["MC-7 older"];
          if (tally["MC-9 turn"] == 1000) tally["MC-9 turn"] = tally["MC-9 highest"];
          table_error_check();
        end
        note($sformatf("case MC-7 pass %0d: write-back with the write's pointer up to offset %0d, with the older one from %0d",
                       pass, tally["MC-7 newer"], tally["MC-7 older"]));
      end
      if (tally["MC-9 fills first"] == 0 || tally["MC-9 flush first"] == 0)
        fail($sformatf("MC-9: fills landed %0d times before and %0d times after X's write-back walk; the case was not reached",
                       tally["MC-9 fills first"], tally["MC-9 flush first"]));
      note($sformatf("case MC-9: fills from %0d to %0d cycles around the calibrated write-back walk, %0d before and %0d after X's",
                     tally["MC-9 lowest"], tally["MC-9 highest"], tally["MC-9 fills first"], tally["MC-9 flush first"]));
      for (int k = 0; k < 12; k++) rd(probe_line(0, k, 1));
      wait_idle(2000, "flush races reads");
      walk_lat_min = 1;
      walk_lat_max = 40;
    endtask

    // A dirty line with no level-2 table: its write-back is dropped and flagged
    task table_error_check();
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (!status[ST_TABLE_ERR]) fail($sformatf("STATUS %08h without TABLE_ERR after a dropped write-back", status));
      reg_write(REG_STATUS, 32'h1 << ST_TABLE_ERR);
      reg_read(REG_STATUS, status);
      if (status[ST_TABLE_ERR]) fail("TABLE_ERR did not clear on a write of 1");
    endtask

    // ========================================================================
    // Cases: registers
    // ========================================================================

    // Second review, case 5: the region is empty and writes are offered. A region below the old
    // one, and then one above it, is written as ALLOC_BASE and 100 cycles later as ALLOC_LIMIT.
    // No write may be taken and no pointer handed out between the two accesses.
    task case_sr5(ptr_t old_base);
      logic [31:0] status;
      logic [31:0] next;
      ptr_t        base;
      ptr_t        limit;
      int          writes_before;
      int          fresh_before;
      for (int round = 0; round < 2; round++) begin
        base = round == 0 ? old_base - 32'h0000_1000 : REGION_BASE + 32'h0200_0000;
        limit = round == 0 ? base + 10 : base + 32'h0010_0000;
        tally["SR-5 status"] = 0;
        for (int polls = 0; polls < 40 && !tally["SR-5 status"][ST_ALLOC_LOW]; polls++) begin
          reg_read(REG_STATUS, status);
          tally["SR-5 status"] = status;
        end
        if (!tally["SR-5 status"][ST_ALLOC_LOW])
          fail($sformatf("SR-5: the region did not run empty (STATUS %08h)", tally["SR-5 status"]));
        reg_read(REG_ALLOC_NEXT, next);
        writes_before = model.writes_accepted;
        fresh_before = model.fresh_sends + model.resends;
        reg_write(REG_ALLOC_BASE, base);
        cycles(100);
        reg_expect(REG_ALLOC_NEXT, next);
        reg_read(REG_STATUS, status);
        if (!status[ST_ALLOC_LOW]) fail($sformatf("SR-5: STATUS %08h without ALLOC_LOW after the ALLOC_BASE write", status));
        if (model.writes_accepted != writes_before || model.fresh_sends + model.resends != fresh_before)
          fail($sformatf("SR-5: %0d writes taken and %0d pointers handed out between the ALLOC_BASE and ALLOC_LIMIT writes",
                         model.writes_accepted - writes_before, model.fresh_sends + model.resends - fresh_before));
        model.region_load(base, limit, cycle);
        reg_write(REG_ALLOC_LIMIT, limit);
      end
      note("case SR-5: regions below and above the empty one loaded in traffic by ALLOC_BASE, then ALLOC_LIMIT");
    endtask

    // ========================================================================
    // Cases: entry chains, pins, replay order and queued inserts
    // ========================================================================

    // A remap waiting behind an earlier remap of its line starts when that remap completes. Ten
    // unrelated remaps walking slowly in the lowest entries must not hold it up, and the pair
    // takes entries 10 and 11.
    task case_chain_wake();
      addr_t slow[$];
      addr_t line;
      line = line_addr(0, 3, 7);
      for (int i = 0; i < 10; i++) slow.push_back(line_addr(8, 32 + i, 7));
      wait_idle(3000, "chain wake set-up");
      slow_line_latency[table_line1(slow[0])] = 600;
      foreach (slow[i]) wr(slow[i], rand_line(), 1'b1);
      cycles(30);
      wr(line, rand_line(), 1'b1);
      wr(line, rand_line(), 1'b1);
      wait (model.writes_accepted == host_wr_pushed);
      for (int wait_cycles = 0; wait_cycles < 300 && !model.last_write[line].done; wait_cycles++) cycles(1);
      if (!model.last_write[line].done)
        fail($sformatf("chain wake: the second write to %010h did not complete within 300 cycles of being taken", line));
      else if (model.last_write[slow[9]].done)
        fail("chain wake: the slow remaps completed first; the case was not reached");
      else
        note($sformatf("case chain wake: the second write completed %0d cycles after the first, ten slow remaps still walking",
                       model.last_write[line].done_cycle - model.last_write[line].prev.done_cycle));
      slow_line_latency.delete(table_line1(slow[0]));
      wait_idle(3000, "chain wake");
    endtask

    // A remap that wakes must wait again on a read miss of its line that its start compare finds.
    // X is dirty in a set whose other ways are pinned by remaps on a stalled sch_wr, so the fill of
    // a fifth line F evicts X and writes it back over a slow walk. A read R and a write W of X
    // then wait on that write-back. Once it completes, R replays first and misses, and W's start
    // finds R's entry. Ten slow remaps put W in entry 13, and a slow read G moves F below the
    // entry that R takes.
    task case_restart_rewait();
      addr_t set_lines[$];
      addr_t fillers[$];
      addr_t line_x;
      addr_t line_f;
      addr_t line_g;
      longint start;
      int    level2_before;
      line_x = line_addr(1, 50, 4);
      line_f = line_addr(5, 50, 4);
      line_g = line_addr(6, 52, 4);
      for (int tag = 2; tag <= 4; tag++) set_lines.push_back(line_addr(tag, 50, 4));
      for (int i = 0; i < 10; i++) fillers.push_back(line_addr(8, 32 + i, 4));
      wr(line_x, rand_line());
      foreach (set_lines[i]) rd(set_lines[i]);
      wait_idle(2000, "re-wait set-up");

      // Three ways pinned, ten slow remaps, the slow read G and the fill of F
      start = cycle;
      wr_stall = 1'b1;
      foreach (set_lines[i]) wr(set_lines[i], rand_line());
      slow_line_latency[table_line1(fillers[0])] = 500;
      foreach (fillers[i]) wr(fillers[i], rand_line(), 1'b1);
      fixed_walk(line_g, 75);
      fixed_walk(line_f, 2);
      slow_line_latency[table_line1(line_x)] = 200;
      cycles(30);
      rd(line_g);
      cycles(5);
      rd(line_f);
      for (int wait_cycles = 0; wait_cycles < 300 && !read_done_last.exists(line_f); wait_cycles++) cycles(1);
      cycles(10);
      level2_before = walk_line_reads(table_line2(line_x));
      rd(line_x);
      wr(line_x, rand_line());
      for (int wait_cycles = 0; wait_cycles < 600 && walk_line_reads(table_line2(line_x)) == level2_before;
           wait_cycles++)
        cycles(1);
      cycles(100);
      wr_stall = 1'b0;
      wait_idle(3000, "re-wait");
      slow_line_latency.delete(table_line1(fillers[0]));
      slow_line_latency.delete(table_line1(line_x));
      free_walk(line_g);
      free_walk(line_f);
      if (writebacks_since(line_x, start) == 0 || walk_line_reads(table_line2(line_x)) == level2_before)
        fail("re-wait: X was not written back and walked again by its read; the case was not reached");
      else
        note("case re-wait: a woken remap waited again on the read miss of its line");
      rd(line_x);
      wait_idle(2000, "re-wait read");
    endtask

    // LP_FLUSH while two remaps of dirty lines wait on a stalled sch_wr with their ways pinned.
    // The sweep must not write a pinned way back, so it stays busy until sch_wr is released.
    // Earlier remaps leave other pin ways in the entries, so a pin read from the wrong entry
    // shows up as a write-back of a pinned line.
    task case_pinned_flush();
      addr_t set_s[$];
      addr_t set_t[$];
      logic [31:0] status;
      longint start;
      for (int tag = 1; tag <= 4; tag++) begin
        set_t.push_back(line_addr(tag, 101, 3));
        set_s.push_back(line_addr(tag, 100, 3));
      end

      // Both sets filled one line at a time, ways 0 to 3 in tag order
      foreach (set_t[i]) begin
        rd(set_t[i]);
        wait_idle(1000, "pinned flush fill");
      end
      foreach (set_s[i]) begin
        rd(set_s[i]);
        wait_idle(1000, "pinned flush fill");
      end

      // Six remaps at once take entries 0 to 5 and pin ways 0, 1, 2, 3, 1 and 3
      wr_stall = 1'b1;
      foreach (set_t[i]) wr(set_t[i], rand_line());
      wr(set_s[1], rand_line());
      wr(set_s[3], rand_line());
      cycles(80);
      wr_stall = 1'b0;
      wait_idle(2000, "pinned flush burst");

      // Two remaps pin way 1 of one set and way 0 of the other, then the flush
      wr_stall = 1'b1;
      wr(set_t[1], rand_line());
      wr(set_s[0], rand_line());
      cycles(60);
      start = cycle;
      reg_write(REG_CMD, 32'h1);
      cycles(300);
      reg_read(REG_STATUS, status);
      if (!status[ST_FLUSH])
        fail("pinned flush: LP_FLUSH finished while two dirty lines were pinned by stalled remaps");
      if (writebacks_since(set_s[0], start) != 0 || writebacks_since(set_t[1], start) != 0)
        fail("pinned flush: a pinned line was written back while its remap waited on sch_wr");
      wr_stall = 1'b0;
      status_wait_clear(32'h1 << ST_FLUSH, 400, "pinned flush");
      wait_idle(3000, "pinned flush");
      wait_walks_quiet(64, 3000, "pinned flush");
      if (writebacks_since(set_s[0], start) == 0)
        fail("pinned flush: the pinned line was not written back once its remap completed");
      foreach (set_s[i]) rd(set_s[i]);
      foreach (set_t[i]) rd(set_t[i]);
      wait_idle(2000, "pinned flush reads");
      note("case pinned flush: the sweep waited for two pinned dirty lines");
    endtask

    // Reads of one line held behind one write replay oldest first. They are made older than 64
    // reads before the release, so the merge also passes them on oldest first.
    longint replay_last_accept;

    task case_replay_order();
      addr_t line;
      int    held_before;
      line = line_addr(0, 12, 5);
      wait_idle(2000, "replay order set-up");
      held_before = model.reads_held;
      read_shown_log.delete();
      wr_stall = 1'b1;
      wr(line, rand_line());
      cycles(30);
      read_log_on = 1'b1;
      for (int i = 0; i < 12; i++) rd(line);
      cycles(40);
      for (int i = 0; i < 70; i++) rd(line_addr(0, i % 16, i % 5));
      wait (host_rd_q.size() == 0);
      cycles(40);
      wr_stall = 1'b0;
      wait_idle(2000, "replay order");
      read_log_on = 1'b0;
      if (model.reads_held - held_before < 12)
        fail($sformatf("replay order: only %0d of 12 reads were held; the case was not reached",
                       model.reads_held - held_before));
      tally["replay shown"] = 0;
      replay_last_accept = -1;
      foreach (read_shown_log[i]) begin
        if (read_shown_log[i].addr != line) continue;
        if (read_shown_log[i].accept_cycle <= replay_last_accept)
          fail($sformatf("replay order: a read of %010h taken in cycle %0d left after one taken in cycle %0d",
                         line, read_shown_log[i].accept_cycle, replay_last_accept));
        replay_last_accept = read_shown_log[i].accept_cycle;
        tally["replay shown"]++;
      end
      if (tally["replay shown"] != 12)
        fail($sformatf("replay order: %0d of 12 held reads seen on sch_rd", tally["replay shown"]));
      note("case replay order: 12 held reads of one line left in the order they were taken");
    endtask

    // A held-read slot freed by a replay is taken by a younger read while an older read still
    // waits in a higher slot. Both are released together and must replay oldest first. Six reads
    // of A fill the lower slots, B's read the next and C's read the one above it. sch_wr then
    // takes only B's write, and a second read of C takes B's slot.
    task case_slot_reuse();
      addr_t line_a;
      addr_t line_b;
      addr_t line_c;
      line_a = line_addr(0, 13, 5);
      line_b = line_addr(0, 14, 5);
      line_c = line_addr(0, 15, 5);
      wait_idle(2000, "slot reuse set-up");
      read_shown_log.delete();
      wr_stall = 1'b1;
      wr(line_b, rand_line());
      cycles(10);
      wr(line_a, rand_line());
      wr(line_c, rand_line());
      cycles(40);
      read_log_on = 1'b1;
      for (int i = 0; i < 6; i++) rd(line_a);
      rd(line_b);
      rd(line_c);
      cycles(30);

      // sch_wr ready for one cycle takes B's write only
      #(period_ns * 0.5);
      wr_stall = 1'b0;
      cycles(1);
      #(period_ns * 0.5);
      wr_stall = 1'b1;
      for (int wait_cycles = 0; wait_cycles < 200 && !model.last_write[line_b].done; wait_cycles++) cycles(1);
      cycles(30);
      if (model.last_write[line_a].done || model.last_write[line_c].done)
        fail("slot reuse: sch_wr took more than B's write; the case was not reached");
      rd(line_c);
      cycles(30);
      for (int i = 0; i < 70; i++) rd(line_addr(0, i % 16, i % 5));
      wait (host_rd_q.size() == 0);
      cycles(40);
      wr_stall = 1'b0;
      wait_idle(2000, "slot reuse");
      read_log_on = 1'b0;
      tally["slot reuse shown"] = 0;
      replay_last_accept = -1;
      foreach (read_shown_log[i]) begin
        if (read_shown_log[i].addr != line_c) continue;
        if (read_shown_log[i].accept_cycle <= replay_last_accept)
          fail($sformatf("slot reuse: a read of %010h taken in cycle %0d left after one taken in cycle %0d",
                         line_c, read_shown_log[i].accept_cycle, replay_last_accept));
        replay_last_accept = read_shown_log[i].accept_cycle;
        tally["slot reuse shown"]++;
      end
      if (tally["slot reuse shown"] != 2)
        fail($sformatf("slot reuse: %0d of 2 reads of C seen on sch_rd", tally["slot reuse shown"]));
      note("case slot reuse: the older read of C replayed before the younger one in B's freed slot");
    endtask

    // While new reads reach a slice in every cycle, a replay takes the read lane only after
    // waiting 8 cycles. Two reads of X held behind one write replay into a stream of hits of the
    // same slice, and each replay delays the later hits by one cycle, so the hits between the
    // first and the second delay number at least 8. Both held reads are made older than 64 reads
    // before they replay, so the merge passes them on at once and adds no delay of its own.
    int replay_base_latency;
    int replay_first_step;
    int replay_second_step;

    task case_replay_bound();
      addr_t line;
      int    index;
      line = line_addr(0, 9, 6);
      wait_idle(2000, "replay bound set-up");
      wr_stall = 1'b1;
      wr(line, rand_line());
      cycles(30);
      rd(line);
      rd(line);
      cycles(30);
      for (int i = 0; i < 70; i++) rd(line_addr(0, i % 16, i % 5));
      wait (host_rd_q.size() == 0);
      cycles(40);
      read_shown_log.delete();
      read_log_on = 1'b1;
      for (int i = 0; i < 48; i++) rd(line_addr(0, i % 9, 6));
      cycles(12);
      wr_stall = 1'b0;
      wait_idle(2000, "replay bound");
      read_log_on = 1'b0;
      replay_base_latency = -1;
      replay_first_step = -1;
      replay_second_step = -1;
      tally["replay bound index"] = 0;
      foreach (read_shown_log[i]) begin
        if (read_shown_log[i].addr == line) continue;
        index = tally["replay bound index"];
        if (replay_base_latency < 0) replay_base_latency = read_shown_log[i].latency;
        if (replay_first_step < 0 && read_shown_log[i].latency > replay_base_latency) replay_first_step = index;
        if (replay_second_step < 0 && read_shown_log[i].latency > replay_base_latency + 1) replay_second_step = index;
        tally["replay bound index"]++;
      end
      if (replay_first_step < 0 || replay_second_step < 0)
        fail($sformatf("replay bound: the hits were delayed at reads %0d and %0d; the case needs two delays",
                       replay_first_step, replay_second_step));
      else if (replay_second_step - replay_first_step < 8)
        fail($sformatf("replay bound: %0d hits between the two replays; a replay must wait 8 cycles for them",
                       replay_second_step - replay_first_step));
      else
        note($sformatf("case replay bound: %0d hits between the two replays, delays from read %0d",
                       replay_second_step - replay_first_step, replay_first_step));
    endtask

    // Unique writes taken while FP_INVALIDATE runs queue their inserts in the FP slice until the
    // clear is over. Each fingerprint has an FP set of its own, so nothing evicts it, and the same
    // data written again must come out as a candidate of the unique write's pointer.
    line_t queued_data[$];
    bit    queued_set_used[int];
    line_t queued_candidate;

    task case_queued_inserts(addr_t lines[$]);
      dtc_write first;
      dtc_write again;
      fp_t   fp;
      while (queued_data.size() < 16) begin
        queued_candidate = line_for_fp_slice(6);
        fp = crc64(queued_candidate);
        if (!queued_set_used.exists(int'(fp[10:3]))) begin
          queued_set_used[int'(fp[10:3])] = 1'b1;
          queued_data.push_back(queued_candidate);
        end
      end
      wait_idle(3000, "queued inserts set-up");
      model.invalidate_start(cycle);
      reg_write(REG_CMD, 32'h2);
      model.invalidate_issued(apb_setup_cycle);
      foreach (queued_data[i]) wr(lines[100 + i], queued_data[i], 1'b1);
      status_wait_clear(32'h1 << ST_FP_INV, 400, "queued inserts");
      model.invalidate_done(cycle);
      wait_idle(3000, "queued inserts unique");
      foreach (queued_data[i]) wr(lines[116 + i], queued_data[i]);
      wait_idle(3000, "queued inserts again");
      tally["queued found"] = 0;
      foreach (queued_data[i]) begin
        first = model.last_write[lines[100 + i]];
        again = model.last_write[lines[116 + i]];
        if (!again.first_dup || again.first_ptr != first.final_ptr)
          fail($sformatf("queued inserts: write tag %03h was sent with %08h dup %0b, expected candidate %08h",
                         again.tag, again.first_ptr, again.first_dup, first.final_ptr));
        else
          tally["queued found"]++;
      end
      note($sformatf("case queued inserts: %0d of 16 inserts queued during FP_INVALIDATE found again",
                     tally["queued found"]));
    endtask

    // ========================================================================
    // Test: registers
    // ========================================================================

    task test_apb();
      logic [31:0] data;
      logic [31:0] status;
      bit slverr;
      addr_t lines[$];
      int    writes_before;
      int    reads_before;
      int    busy_refusals;
      ptr_t  small_base;

      // Values after the core reset
      wait_init_done();
      reg_expect(REG_CTRL, 32'h0, 32'h1);
      reg_expect(REG_STATUS, 32'h1, 32'h17);
      reg_expect(REG_TABLE_BASE, 32'h0);
      reg_expect(REG_ALLOC_BASE, 32'h0);
      reg_expect(REG_ALLOC_LIMIT, 32'h0);
      reg_expect(REG_ALLOC_NEXT, 32'h0);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(12'h01F, ID_VALUE);

      // Offsets outside the map
      reg_read(12'h020, data, 1'b1);
      reg_read(12'h100, data, 1'b1);
      reg_read(12'hFFC, data, 1'b1);
      reg_write(12'h020, 32'hFFFF_FFFF, 1'b1);
      reg_write(12'h800, 32'h1, 1'b1);
      reg_expect(REG_CTRL, 32'h0, 32'h1);
      reg_expect(REG_TABLE_BASE, 32'h0);

      // Read-write registers, byte address bits [1:0] ignored
      reg_write(REG_TABLE_BASE, 32'h1234_5678);
      reg_expect(REG_TABLE_BASE, 32'h1234_5678);
      reg_write(REG_TABLE_BASE | 12'h3, 32'h0BAD_CAFE);
      reg_expect(REG_TABLE_BASE, 32'h0BAD_CAFE);
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CMD, 32'h0);
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 32'h0);

      // ALLOC_BASE is a shadow until ALLOC_LIMIT is written
      reg_write(REG_ALLOC_BASE, 32'h0000_2000);
      reg_expect(REG_ALLOC_BASE, 32'h0000_2000);
      reg_expect(REG_ALLOC_NEXT, 32'h0);
      reg_write(REG_ALLOC_LIMIT, 32'h0000_3000);
      reg_expect(REG_ALLOC_NEXT, 32'h0000_2000);
      reg_expect(REG_ALLOC_LIMIT, 32'h0000_3000);

      // Refused regions: base above limit, and a region holding pointer 0
      reg_write(REG_ALLOC_BASE, 32'h0000_5000);
      reg_write(REG_ALLOC_LIMIT, 32'h0000_4000, 1'b1);
      reg_expect(REG_ALLOC_LIMIT, 32'h0000_3000);
      reg_expect(REG_ALLOC_NEXT, 32'h0000_2000);
      reg_write(REG_ALLOC_BASE, 32'h0);
      reg_write(REG_ALLOC_LIMIT, 32'h0000_0100, 1'b1);
      reg_expect(REG_ALLOC_LIMIT, 32'h0000_3000);
      reg_expect(REG_ALLOC_NEXT, 32'h0000_2000);
      reg_write(REG_ALLOC_BASE, 32'h0000_3000);
      reg_write(REG_ALLOC_LIMIT, 32'h0000_3000);
      reg_expect(REG_ALLOC_NEXT, 32'h0000_3000);
      reg_write(REG_ALLOC_NEXT, 32'h0000_1234);
      reg_expect(REG_ALLOC_NEXT, 32'h0000_3000);

      // STATUS: TABLE_ERR is write-1-to-clear, the rest ignores writes
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h1, 32'h17);

      // Traffic on, then TABLE_BASE is locked
      build_lines(0, 2, 0, 64, 85, 10);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      reg_expect(REG_CTRL, 32'h1, 32'h1);
      reg_write(REG_TABLE_BASE, 32'h0055_0000, 1'b1);
      reg_expect(REG_TABLE_BASE, 32'h0010_0000);

      // ENABLE cleared: the request ports close and TABLE_BASE can be written
      wait_idle(1000, "apb idle");
      reg_write(REG_CTRL, 32'h0);
      reads_before = model.reads_accepted;
      writes_before = model.writes_accepted;
      for (int i = 0; i < 8; i++) begin
        rd(line_addr(1, i, i));
        wr(line_addr(1, 8 + i, i), rand_line());
      end
      reg_write(REG_TABLE_BASE, 32'h0077_0000);
      reg_expect(REG_TABLE_BASE, 32'h0077_0000);
      reg_write(REG_TABLE_BASE, 32'h0010_0000);
      if (model.reads_accepted != reads_before || model.writes_accepted != writes_before)
        fail("requests accepted while ENABLE was 0");
      reg_write(REG_CTRL, 32'h1);
      wait_idle(2000, "apb enable again");

      // Allocator region of ten pointers with reads and writes offered every cycle
      add_lines(lines, 0, 0, 32);
      preload(lines, "apb preload");
      small_base = REGION_BASE + 32'h0100_0000;
      load_region(small_base, small_base + 10);
      reg_expect(REG_ALLOC_NEXT, small_base);
      writes_before = model.writes_accepted;
      for (int i = 0; i < 40; i++) wr(lines[rand_range(0, lines.size() - 1)], rand_line());
      for (int i = 0; i < 750; i++) rd(lines[rand_range(0, lines.size() - 1)]);
      cycles(300);
      if (model.writes_accepted - writes_before > 10)
        fail($sformatf("%0d writes accepted with ten pointers in the region",
                       model.writes_accepted - writes_before));
      if (model.writes_accepted - writes_before == 0)
        fail("no write accepted with ten pointers in the region");
      reg_read(REG_STATUS, status);
      if (!status[ST_ALLOC_LOW]) fail($sformatf("STATUS %08h without ALLOC_LOW on an empty region", status));
      reads_before = model.reads_accepted;
      cycles(400);
      if (model.reads_accepted - reads_before < 360)
        fail($sformatf("only %0d reads accepted in 400 cycles while the region was empty",
                       model.reads_accepted - reads_before));
      else
        note($sformatf("%0d reads accepted in 400 cycles while the region was empty",
                       model.reads_accepted - reads_before));

      case_sr5(small_base);
      wait_idle(10000, "apb region reload");
      reg_read(REG_STATUS, status);
      if (status[ST_ALLOC_LOW]) fail($sformatf("STATUS %08h keeps ALLOC_LOW with a full region", status));
      final_checks("apb region reload");

      // Commands refused while busy: the sweep of LP_FLUSH takes several hundred cycles
      foreach (lines[i]) wr(lines[i], rand_line());
      wait_idle(10000, "apb dirty lines");
      busy_refusals = 0;
      reg_write(REG_CMD, 32'h1);
      apb_access(1'b1, REG_CMD, 32'h1, data, slverr);
      reg_read(REG_STATUS, status);
      if (slverr) busy_refusals++;
      else if (status[ST_FLUSH]) fail("second LP_FLUSH accepted while the first was still busy");
      if (busy_refusals == 0) fail("LP_FLUSH was never seen busy; the refusal was not tested");
      status_wait_clear(32'h1 << ST_FLUSH, 1000, "apb flush");
      wait_walks_quiet(64, 10000, "apb flush");
      void'(model.table_check());

      // FP_INVALIDATE refuses a second command and both region registers while busy
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 24; i++) wr(lines[rand_range(0, lines.size() - 1)], rand_line());
        for (int i = 0; i < 24; i++) rd(lines[rand_range(0, lines.size() - 1)]);
        cycles(20);
        model.invalidate_start(cycle);
        reg_write(REG_CMD, 32'h2);
        case (round)
          0: apb_access(1'b1, REG_CMD, 32'h2, data, slverr);
          1: apb_access(1'b1, REG_ALLOC_BASE, REGION_BASE + 32'h0300_0000, data, slverr);
          default: apb_access(1'b1, REG_ALLOC_LIMIT, REGION_BASE + 32'h0310_0000, data, slverr);
        endcase
        reg_read(REG_STATUS, status);
        if (!slverr && status[ST_FP_INV])
          fail($sformatf("access %0d accepted while FP_INVALIDATE was busy", round));
        if (!slverr) fail($sformatf("access %0d during FP_INVALIDATE was not refused; the refusal was not tested", round));
        if (round == 2 && !slverr) model.region_load(REGION_BASE + 32'h0300_0000, REGION_BASE + 32'h0310_0000, cycle);
        status_wait_clear(32'h1 << ST_FP_INV, 400, "apb invalidate");
        model.invalidate_done(cycle);
        wait_idle(10000, "apb invalidate");
      end
      reg_expect(REG_ALLOC_BASE, REGION_BASE + 32'h0200_0000);
      final_checks("apb");
      flush_and_check("apb");
    endtask

    // ========================================================================
    // Test: read hit latency
    // ========================================================================

    task test_latency();
      addr_t lines[$];
      int latency;
      int lone_max;
      int lone_min;
      int burst_before;

      build_lines(0, 2, 0, 256, 80, 5);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      add_lines(lines, 0, 0, 32);
      preload(lines, "latency preload");

      // Lone hits
      lone_max = 0;
      lone_min = 1000;
      for (int i = 0; i < 48; i++) begin
        lone_read(lines[rand_range(0, lines.size() - 1)], latency);
        if (latency > lone_max) lone_max = latency;
        if (latency < lone_min) lone_min = latency;
      end
      note($sformatf("lone read hits: latency %0d to %0d cycles", lone_min, lone_max));
      if (lone_max > 9) fail($sformatf("lone read hit took %0d cycles, more than 9", lone_max));

      // Back-to-back hits, one per cycle, and repeated hits of one line
      latency_max_unheld = 0;
      for (int i = 0; i < 400; i++) rd(lines[rand_range(0, lines.size() - 1)]);
      for (int i = 0; i < 32; i++) rd(lines[5]);
      for (int i = 0; i < 64; i++) rd(lines[i % 8]);
      wait_idle(5000, "latency burst");
      note($sformatf("back-to-back read hits: latency up to %0d cycles", latency_max_unheld));
      if (latency_max_unheld > 9)
        fail($sformatf("back-to-back read hit took %0d cycles, more than 9", latency_max_unheld));

      // Misses for contrast, not judged
      lone_read(line_addr(7, 3, 2), latency);
      note($sformatf("lone read miss: latency %0d cycles", latency));
      final_checks("latency");
    endtask

    // ========================================================================
    // Test: misses and both walk levels
    // ========================================================================

    task test_miss();
      addr_t lines[$];
      addr_t line;
      int level1;
      int level2;
      int latency;
      line_t data;

      build_lines(0, 4, 0, 256, 70, 10);
      build_lines(HIGH_TAG, 1, 0, 8, 90, 0);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);

      // A mapped line, an unmapped word, a line with no level-2 table
      walk_lat_max = 8;
      for (int kind = 0; kind < 3; kind++) begin
        for (int i = 0; i < 4; i++) begin
          do line = line_addr(rand_range(0, 3), rand_range(0, 255), rand_range(0, 7));
          while (model.level1_used.exists(model.dram.level1_addr(line)) ||
                 (kind == 0) != (model.table_ptr(line) != 0));
          if (kind == 2) line = line_addr(ABSENT_TAG + rand_range(0, 1000), rand_range(0, 255), i);
          level1 = walk_level1_reads;
          level2 = walk_level2_reads;
          lone_read(line, latency);
          if (walk_level1_reads - level1 != 1 || walk_level2_reads - level2 != (kind == 2 ? 0 : 1))
            fail($sformatf("read miss of line %010h (kind %0d) made %0d level-1 and %0d level-2 walks",
                           line, kind, walk_level1_reads - level1, walk_level2_reads - level2));
        end
      end
      walk_lat_max = 40;

      // Lines at the top of the address space carry into the table base add
      for (int i = 0; i < 16; i++) rd(line_addr(HIGH_TAG, i % 8, i % 8));

      // Many reads of one uncached line: one walk
      do line = line_addr(rand_range(0, 3), rand_range(0, 255), rand_range(0, 7));
      while (model.level1_used.exists(model.dram.level1_addr(line)));
      level1 = walk_line_reads(model.dram.level1_addr(line));
      for (int i = 0; i < 12; i++) rd(line);
      wait_idle(5000, "miss repeat");
      if (walk_line_reads(model.dram.level1_addr(line)) - level1 != 1)
        fail($sformatf("12 reads of one uncached line made %0d level-1 walks",
                       walk_line_reads(model.dram.level1_addr(line)) - level1));

      // Read and write of one uncached line in one cycle, then reads of it
      for (int i = 0; i < 6; i++) begin
        line = line_addr(ABSENT_TAG - 64 + i * 8, 17 + i, i);
        model.map_line(line, TABLE_PTR_BASE + 32'h0800_0000 + i);
        level1 = walk_level1_reads;
        level2 = walk_level2_reads;
        host_hold = 1'b1;
        rd(line);
        wr(line, rand_line());
        cycles(2);
        host_hold = 1'b0;
        cycles(3);
        if (last_rd_accept != last_wr_accept)
          fail($sformatf("read and write of line %010h taken in cycles %0d and %0d; the case needs one cycle",
                         line, last_rd_accept, last_wr_accept));
        for (int j = 0; j < 4; j++) rd(line);
        wait_idle(5000, "same-cycle read and write");
        if (walk_level1_reads - level1 != 1 || walk_level2_reads - level2 != 1)
          fail($sformatf("same-cycle read and write of line %010h made %0d level-1 and %0d level-2 walks",
                         line, walk_level1_reads - level1, walk_level2_reads - level2));
      end

      // Bulk misses with out-of-order responses, and responses for ids with no read outstanding
      for (int i = 0; i < 600; i++) begin
        if (i % 30 == 0) walk_inject_stray(i / 30 % 8);
        line = line_addr(rand_range(0, 3), rand_range(0, 255), rand_range(0, 7));
        if (chance(10)) line = line_addr(ABSENT_TAG + rand_range(0, 5000), rand_range(0, 255), rand_range(0, 7));
        rd(line);
        if (chance(15)) wr(line_addr(rand_range(0, 3), rand_range(0, 255), rand_range(0, 7)), rand_line());
      end
      wait_idle(15000, "bulk misses");
      if (walk_max_outstanding < 8)
        fail($sformatf("bulk misses kept only %0d walks outstanding", walk_max_outstanding));
      note($sformatf("walks: %0d level-1 reads, %0d level-2 reads, up to %0d outstanding",
                     walk_level1_reads, walk_level2_reads, walk_max_outstanding));
      final_checks("miss");
      flush_and_check("miss");
    endtask

    // ========================================================================
    // Test: fingerprint hits, misses, unique writes and compares
    // ========================================================================

    task test_fp();
      addr_t lines[$];
      addr_t burst_lines[$];
      line_t data;
      line_t other;
      int count_before;
      int mismatches;

      build_lines(0, 4, 0, 64, 80, 10);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      add_lines(lines, 0, 0, 32);
      preload(lines, "fp preload");
      add_lines(burst_lines, 2, 0, 16);

      // Miss, then hits of the same data on other lines and on the same line
      for (int i = 0; i < 8; i++) begin
        data = rand_line();
        wr(lines[i], data);
        wait_idle(2000, "fp miss");
        wr(lines[i + 8], data);
        wr(lines[i + 16], data);
        wait_idle(2000, "fp hit");
        wr(lines[i], data);
        rd(lines[i + 8]);
        rd(lines[i]);
        wait_idle(2000, "fp same line");
      end
      if (model.dup_sends < 16) fail($sformatf("only %0d duplicate candidates after 24 FP hits", model.dup_sends));

      // Unique writes skip the lookup and still insert
      count_before = model.unique_sends;
      for (int i = 0; i < 8; i++) begin
        data = rand_line();
        wr(lines[32 + i], data);
        wait_idle(2000, "fp unique first");
        wr(lines[40 + i], data, 1'b1);
        wait_idle(2000, "fp unique");
        wr(lines[48 + i], data);
        wait_idle(2000, "fp after unique");
      end
      if (model.unique_sends - count_before != 8) fail("unique writes did not all come out with fresh pointers");

      // Fingerprint collisions: the compare fails and the write is re-sent
      mismatches = model.mismatches;
      for (int i = 0; i < 8; i++) begin
        data = rand_line();
        other = crc_collision(data, rand_range(0, 447));
        wr(lines[64 + i], data);
        wait_idle(2000, "fp collision first");
        wr(lines[72 + i], other);
        rd(lines[72 + i]);
        wr(lines[72 + i], rand_line());
        rd(lines[72 + i]);
        wait_idle(2000, "fp collision");
      end
      if (model.mismatches - mismatches < 8)
        fail($sformatf("%0d failed compares from 8 fingerprint collisions", model.mismatches - mismatches));

      case_sr1(lines);

      // Two writes to one line with their FP lookups in different slices, one slice busy
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 6; j++) wr(lines[128 + j], line_for_fp_slice(i % 8));
        wr(lines[200 + i], line_for_fp_slice(i % 8));
        wr(lines[200 + i], line_for_fp_slice((i + 3) % 8));
        rd(lines[200 + i]);
        wait_idle(3000, "fp ordered pair");
      end

      // Random mix with a small pool of data
      for (int i = 0; i < 600; i++) begin
        data = {rand_range(0, 23), 480'h0};
        data[31:0] = 32'h5A5A_0000;
        if (chance(50)) wr(lines[rand_range(0, lines.size() - 1)], data, chance(10));
        else rd(lines[rand_range(0, lines.size() - 1)]);
      end
      wait_idle(10000, "fp mix");

      case_mc2(burst_lines);

      // After FP_INVALIDATE no older candidate is returned
      count_before = model.fresh_sends;
      fp_invalidate("fp invalidate");
      for (int i = 0; i < 24; i++) wr(lines[232 + i], {i[4:0], 480'h0} | 512'h5A5A_0000);
      wait_idle(3000, "fp after invalidate");
      if (model.fresh_sends - count_before != 24)
        fail($sformatf("%0d of 24 writes after FP_INVALIDATE took fresh pointers", model.fresh_sends - count_before));
      case_queued_inserts(lines);
      note($sformatf("%0d candidates, %0d failed compares, %0d re-sends in all",
                     model.dup_sends, model.mismatches, model.resends));
      final_checks("fp");
      flush_and_check("fp");
    endtask

    // ========================================================================
    // Test: remaps and held reads
    // ========================================================================

    task test_remap();
      addr_t lines[$];
      addr_t line;
      int held_before;

      build_lines(0, 10, 0, 128, 80, 10);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      add_lines(lines, 0, 0, 16);
      preload(lines, "remap preload");

      // A read behind a write whose translated write is stalled
      held_before = model.reads_held;
      for (int i = 0; i < 8; i++) begin
        line = lines[rand_range(0, lines.size() - 1)];
        wr_stall = 1'b1;
        wr(line, rand_line());
        cycles(2);
        rd(line);
        cycles(20 + i);
        wr_stall = 1'b0;
        wait_idle(2000, "remap stalled write");
      end
      if (model.reads_held - held_before < 8)
        fail($sformatf("only %0d of 8 reads were held behind their write", model.reads_held - held_before));

      // Chains of writes and reads to one line, and one cycle together
      for (int i = 0; i < 16; i++) begin
        line = lines[i * 7];
        wr(line, rand_line());
        rd(line);
        wr(line, rand_line());
        wr(line, rand_line());
        rd(line);
        rd(line);
      end
      wait_idle(5000, "remap chains");
      for (int i = 0; i < 16; i++) begin
        host_hold = 1'b1;
        rd(lines[i * 5]);
        wr(lines[i * 5], rand_line());
        cycles(2);
        host_hold = 1'b0;
        wait_idle(2000, "remap same cycle");
      end

      case_sr2();
      case_sr3();
      case_mc3();
      case_mc4();
      case_mc8(lines);
      case_replay_order();
      case_slot_reuse();
      case_replay_bound();
      case_pinned_flush();

      final_checks("remap");
      flush_and_check("remap");
    endtask

    // ========================================================================
    // Test: ordering with full entry files, slow walks and late compares
    // ========================================================================

    task test_ordering();
      addr_t lines[$];
      addr_t line;
      addr_t slow;
      line_t data;
      int    walks_before;

      build_lines(0, 10, 0, 64, 80, 10);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      add_lines(lines, 0, 0, 32);
      preload(lines, "ordering preload");

      case_sr4();
      case_mc1();

      // A remap waiting on a slow walk while more than 128 later writes complete
      slow = line_addr(5, 10, 3);
      slow_line_latency[model.dram.level1_addr(slow)] = 500;
      walks_before = walk_line_reads(model.dram.level1_addr(slow));
      wr(slow, rand_line());
      cycles(5);
      rd(slow);
      for (int i = 0; i < 220; i++) begin
        wr(lines[rand_range(0, lines.size() - 1)], rand_line());
        if (i % 40 == 39) rd(slow);
      end
      wait_idle(5000, "ordering slow remap");
      slow_line_latency.delete(model.dram.level1_addr(slow));
      if (model.last_write[slow].later_writes < 128)
        fail($sformatf("only %0d later writes were taken while the slow remap waited",
                       model.last_write[slow].later_writes));
      if (walk_line_reads(model.dram.level1_addr(slow)) - walks_before != 1)
        fail($sformatf("line %010h walked level 1 %0d times behind one slow remap", slow,
                       walk_line_reads(model.dram.level1_addr(slow)) - walks_before));

      // A duplicate write whose compare result comes late while 200 other writes pass
      data = rand_line();
      wr(lines[250], data);
      wait_idle(2000, "ordering late compare first");
      cmp_delay_once = 450;
      line = lines[251];
      wr(line, data);
      cycles(20);
      rd(line);
      for (int i = 0; i < 200; i++) begin
        wr(lines[rand_range(0, 239)], rand_line());
        if (i % 40 == 39) rd(line);
      end
      wait_idle(5000, "ordering late compare");
      if (model.last_write[line].later_writes < 128)
        fail($sformatf("only %0d later writes were taken while the compare result was late",
                       model.last_write[line].later_writes));

      case_mc6();
      case_chain_wake();
      case_restart_rewait();

      final_checks("ordering");
      flush_and_check("ordering");
    endtask

    // ========================================================================
    // Test: write-backs, commands and the allocator region change
    // ========================================================================

    task test_writeback();
      addr_t lines[$];
      addr_t line;
      addr_t victim;
      addr_t victim_table;
      int    victim_writes;
      int    victim_reads;
      line_t old_data[$];
      logic [31:0] status;
      logic [31:0] data;
      bit    slverr;
      int    writes_before;
      int    start_cycle;
      ptr_t  reuse_base;

      build_lines(0, 12, 0, 32, 80, 10);
      build_lines(1, 6, 32, 224, 100, 0);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);

      // Dirty lines pushed out by later installs, then read again
      for (int tag = 0; tag < 8; tag++)
        for (int set = 0; set < 4; set++)
          for (int slice = 0; slice < 8; slice += 3) wr(line_addr(tag, set, slice), rand_line());
      wait_idle(10000, "writeback evictions");
      for (int tag = 0; tag < 8; tag++)
        for (int set = 0; set < 4; set++)
          for (int slice = 0; slice < 8; slice += 3) rd(line_addr(tag, set, slice));
      wait_idle(10000, "writeback rereads");
      if (walk_writes == 0) fail("evictions of dirty lines made no walk write");
      note($sformatf("%0d write-backs from evictions", walk_writes));

      case_sr6();

      // LP_FLUSH writes back every dirty line; a second flush finds none
      flush_and_check("writeback flush");
      writes_before = walk_writes;
      lp_flush("writeback second flush");
      wait_walks_quiet(64, 5000, "writeback second flush");
      if (walk_writes != writes_before)
        fail($sformatf("a flush of a clean cache made %0d walk writes", walk_writes - writes_before));

      // Flushes that start from a clean cache, so the sweep keeps its timing from one to the next
      case_flush_races();

      // Region change after FP_INVALIDATE onto lines that were freed
      lines.delete();
      for (int i = 0; i < 16; i++) lines.push_back(line_addr(1, 16 + i, i % 8));
      reuse_base = REGION_BASE + 32'h0400_0000;
      wait_idle(2000, "writeback region");
      load_region(reuse_base, reuse_base + 16);
      foreach (lines[i]) begin
        old_data.push_back(rand_line());
        wr(lines[i], old_data[i]);
      end
      wait_idle(3000, "writeback region first");
      load_region(REGION_BASE + 32'h0500_0000, REGION_BASE + 32'h0510_0000);
      foreach (lines[i]) wr(lines[i], rand_line());
      wait_idle(3000, "writeback region free");
      for (int i = 0; i < 300; i++) rd(line_addr(2, rand_range(0, 31), rand_range(0, 7)));
      cycles(20);
      model.invalidate_start(cycle);
      reg_write(REG_CMD, 32'h2);
      apb_access(1'b1, REG_ALLOC_BASE, reuse_base, data, slverr);
      if (!slverr) begin
        apb_access(1'b1, REG_ALLOC_LIMIT, reuse_base + 16, data, slverr);
        reg_read(REG_STATUS, status);
        if (!slverr && status[ST_FP_INV]) fail("region written while FP_INVALIDATE was busy");
      end
      status_wait_clear(32'h1 << ST_FP_INV, 400, "writeback invalidate");
      model.invalidate_done(cycle);
      if (slverr) begin
        reg_write(REG_ALLOC_BASE, reuse_base);
        reg_write(REG_ALLOC_LIMIT, reuse_base + 16);
      end
      model.region_load(reuse_base, reuse_base + 16, cycle);
      foreach (old_data[i]) wr(line_addr(3, 16 + i, i % 8), old_data[i]);
      wait_idle(5000, "writeback reuse");
      reg_read(REG_ALLOC_NEXT, data);
      model.allocator_check(data);
      load_region(REGION_BASE + 32'h0600_0000, REGION_BASE + 32'h0610_0000);

      // Slice 0 sets full of dirty lines, then misses that all evict with slow walks
      for (int tag = 4; tag < 8; tag++)
        for (int set = 0; set < 16; set++) wr(line_addr(tag, set, 0), rand_line());
      wait_idle(10000, "writeback dirty fill");
      walk_lat_min = 150;
      walk_lat_max = 250;
      start_cycle = int'(cycle);
      for (int tag = 8; tag < 12; tag++)
        for (int set = 0; set < 16; set++) wr(line_addr(tag, set, 0), rand_line());
      for (int set = 0; set < 16; set++) rd(line_addr(12 + set % 4, set, 0));
      wait_idle(5000, "writeback deadlock");
      note($sformatf("64 missing writes and 16 missing reads to one slice took %0d cycles",
                     int'(cycle) - start_cycle));
      walk_lat_min = 1;
      walk_lat_max = 40;

      final_checks("writeback");
      flush_and_check("writeback");
    endtask

    // ========================================================================
    // Test: back-pressure on every output
    // ========================================================================

    task test_backpressure();
      addr_t line;
      line_t pool[$];

      build_lines(0, 6, 0, 32, 80, 10);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      rd_ready_pct = 40;
      wr_ready_pct = 40;
      rc_ready_pct = 30;
      walk_ready_pct = 50;
      cmp_gap_pct = 50;
      cmp_delay_max = 20;
      rd_gap_pct = 20;
      wr_gap_pct = 20;
      for (int i = 0; i < 32; i++) pool.push_back(rand_line());
      for (int i = 0; i < 1200; i++) begin
        line = line_addr(rand_range(0, 5), rand_range(0, 31), rand_range(0, 7));
        if (chance(50)) rd(line);
        else wr(line, chance(40) ? pool[rand_range(0, 31)] : rand_line(), chance(5));
      end
      fork
        begin
          for (int i = 0; i < 20; i++) begin
            cycles(rand_range(50, 200));
            case (rand_range(0, 2))
              0: rd_stall = 1'b1;
              1: wr_stall = 1'b1;
              default: rc_stall = 1'b1;
            endcase
            cycles(rand_range(10, 60));
            rd_stall = 1'b0;
            wr_stall = 1'b0;
            rc_stall = 1'b0;
          end
        end
      join_none
      wait_idle(10000, "backpressure");
      rd_ready_pct = 100;
      wr_ready_pct = 100;
      rc_ready_pct = 100;
      walk_ready_pct = 100;
      cmp_gap_pct = 0;
      final_checks("backpressure");
      flush_and_check("backpressure");
    endtask

    // ========================================================================
    // Test: core reset and APB reset in traffic
    // ========================================================================

    task test_reset();
      addr_t lines[$];
      addr_t line;
      logic [31:0] data;
      logic [31:0] base_read;
      bit slverr;
      int outstanding;

      build_lines(0, 4, 0, 64, 80, 10);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      add_lines(lines, 0, 0, 32);
      preload(lines, "reset preload");

      for (int round = 0; round < 2; round++) begin

        // Traffic with slow walks, then the core reset
        walk_lat_min = 200;
        walk_lat_max = 220;
        for (int i = 0; i < 300; i++) begin
          line = line_addr(rand_range(0, 3), rand_range(0, 63), rand_range(0, 7));
          if (chance(60)) rd(line);
          else wr(line, rand_line());
        end
        if (round == 1) begin
          for (int i = 0; i < 64; i++) wr(lines[i], rand_line());
          cycles(100);
          reg_write(REG_CMD, 32'h1);
        end
        cycles(150);
        if (host_rd_q.size() == 0) fail("no read was waiting at the core reset");
        outstanding = walk_outstanding_count();
        if (outstanding < 20)
          fail($sformatf("only %0d walks outstanding at the core reset", outstanding));
        note($sformatf("core reset with %0d walks outstanding and %0d requests queued",
                       outstanding, host_rd_q.size() + host_wr_q.size()));
        if (round == 1) begin

          // An access that already waits for the core when rst_n falls ends with pslverr
          fork
            reg_read(REG_ID, data, 1'b1);
            begin
              pclk_cycles(3);
              #0.6;
              drive_rst_n = 1'b0;
            end
          join
        end
        fork
          core_reset(80);
          begin
            pclk_cycles(2);
            reg_read(REG_STATUS, data, 1'b1);
          end
        join
        walk_lat_min = 1;
        walk_lat_max = 40;

        // Setup phase in the first pclk cycle after the release, while the sweep runs
        reg_read(REG_STATUS, data, 1'b1);

        // Registers are back at reset values, then traffic resumes with a new region
        wait_init_done();
        reg_expect(REG_CTRL, 32'h0, 32'h1);
        reg_expect(REG_STATUS, 32'h1, 32'h17);
        reg_expect(REG_TABLE_BASE, 32'h0);
        reg_expect(REG_ALLOC_NEXT, 32'h0);
        cycles(50);
        bring_up(32'h0010_0000, REGION_BASE + 32'h0100_0000 * (round + 1),
                 REGION_BASE + 32'h0100_0000 * (round + 1) + 32'h0010_0000);
        wait_idle(15000, "reset recovery");
      end

      // APB reset alone, in traffic, cutting accesses at several phases
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 300; i++) begin
          line = lines[rand_range(0, lines.size() - 1)];
          if (chance(60)) rd(line);
          else wr(line, rand_line());
        end
        cycles(40);
        fork
          begin
            bit done;
            apb_try(1'b1, REG_ALLOC_BASE, 32'h00AB_0000 + round, data, slverr, done);
          end
          begin
            pclk_cycles(round % 3);
            #1.7;
            drive_presetn = 1'b0;
            pclk_cycles(4);
            #2.1;
            drive_presetn = 1'b1;
          end
        join

        // The first pclk cycle after the release
        apb_access(1'b0, REG_TABLE_BASE, '0, base_read, slverr);
        if (slverr || base_read != 32'h0010_0000)
          fail($sformatf("first access after the APB reset: pslverr %0b TABLE_BASE %08h", slverr, base_read));
        reg_expect(REG_CTRL, 32'h1, 32'h1);
        reg_read(REG_ALLOC_BASE, data);
        if (data != 32'h00AB_0000 + round && data != REGION_BASE + 32'h0200_0000)
          fail($sformatf("ALLOC_BASE %08h after an APB reset cut its write", data));
        reg_write(REG_ALLOC_BASE, REGION_BASE + 32'h0200_0000);
        wait_idle(10000, "apb reset traffic");
      end
      final_checks("reset");
      flush_and_check("reset");
    endtask

    // ========================================================================
    // Test: random traffic
    // ========================================================================

    task test_random();
      addr_t line;
      line_t pool[$];
      line_t data;
      int    tags;
      int    sets;
      int    kind;
      ptr_t  table_base;

      tags = 6;
      sets = 24;
      table_base = (seed % 2 == 0) ? 32'hFFFF_F000 : 32'h0010_0000;
      model.dram.table_base = table_base;
      build_lines(0, tags, 0, sets, 80, 10);
      build_lines(HIGH_TAG, 1, 0, 4, 80, 10);
      model.start_epoch();
      bring_up(table_base, REGION_BASE, REGION_BASE + 32'h0010_0000);
      rd_ready_pct = 85;
      wr_ready_pct = 85;
      rc_ready_pct = 80;
      walk_ready_pct = 85;
      cmp_gap_pct = 20;
      for (int i = 0; i < 48; i++) pool.push_back(rand_line());

      for (int batch = 0; batch < 5; batch++) begin
        for (int i = 0; i < 400; i++) begin
          if (chance(95)) line = line_addr(rand_range(0, tags - 1), rand_range(0, sets - 1), rand_range(0, 7));
          else line = line_addr(HIGH_TAG, rand_range(0, 3), rand_range(0, 7));
          kind = rand_range(0, 99);
          if (kind < 50) begin
            rd(line);
            if (chance(3)) rd(line_addr(ABSENT_TAG + rand_range(0, 99), rand_range(0, 255), rand_range(0, 7)));
          end else begin
            if (kind < 70) data = pool[rand_range(0, pool.size() - 1)];
            else if (kind < 73) data = crc_collision(pool[rand_range(0, pool.size() - 1)], rand_range(0, 447));
            else data = rand_line();
            wr(line, data, chance(5));
          end
        end
        walk_lat_max = chance(30) ? 120 : 40;
        cycles(rand_range(200, 600));
        case (rand_range(0, 3))
          0: lp_flush("random flush");
          1: fp_invalidate("random invalidate");
          default: ;
        endcase
      end
      wait_idle(10000, "random");
      note($sformatf("random: %0d reads, %0d writes, %0d candidates, %0d failed compares, %0d walk writes",
                     model.reads_accepted, model.writes_accepted, model.dup_sends, model.mismatches,
                     walk_writes));
      final_checks("random");
      flush_and_check("random");
    endtask

    // ========================================================================
    // Test: sustained workload
    // ========================================================================

    task test_workload();
      addr_t lines[$];
      int    window_cycles;
      int    warm_cycles;
      longint window_start;
      longint held_before;

      window_cycles = 2400;
      warm_cycles   = 300;

      // The lines have no level-2 table, so each is cached by one walk read
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      add_lines(lines, 0, 0, 256);
      preload(lines, "workload preload");

      // One read and one write offered every cycle, past the end of the window. Reads take the
      // lines of even sets and writes those of odd sets, so no read waits for a remap of its own
      // line, while both still share every slice and LP half.
      for (int i = 0; i < warm_cycles + window_cycles + 200; i++) begin
        rd(line_addr(0, 2 * rand_range(0, 127), rand_range(0, 7)));
        wr(line_addr(0, 2 * rand_range(0, 127) + 1, rand_range(0, 7)), rand_line());
      end
      cycles(warm_cycles);
      window_reads = 0;
      window_writes = 0;
      window_hits = 0;
      window_latency_max = 0;
      held_before = model.reads_held;
      window_start = cycle;
      window_on = 1'b1;
      cycles(window_cycles);
      window_on = 1'b0;
      if (host_rd_q.size() == 0 || host_wr_q.size() == 0)
        fail("the workload ran out of requests inside the window");
      wait_idle(10000, "workload");

      $display("FIGURE read_accepts_per_kcycle %0d", window_reads * 1000 / window_cycles);
      $display("FIGURE write_accepts_per_kcycle %0d", window_writes * 1000 / window_cycles);
      $display("FIGURE hit_latency_max %0d", window_latency_max);
      note($sformatf("window of %0d cycles: %0d reads, %0d writes, %0d unheld hits, %0d held reads, %0d walks",
                     window_cycles, window_reads, window_writes, window_hits,
                     model.reads_held - held_before, window_walks));
      foreach (latency_histogram[latency])
        note($sformatf("hit latency %0d cycles: %0d reads", latency, latency_histogram[latency]));
      if (window_hits == 0) fail("no unheld read hit in the workload window");
      if (model.reads_held != held_before)
        fail($sformatf("%0d reads held in the workload window, whose reads and writes share no line",
                       model.reads_held - held_before));
      final_checks("workload");
    endtask




    // ========================================================================
    // Run one test
    // ========================================================================

    task run();
      logic [31:0] data;

      // Both resets fall just after time zero, then an APB access while the core is still in
      // reset. A reset that is low from time zero gives the synchronizers no falling edge, so
      // from a random start they would release the blocks before the first clk edge.
      drive_rst_n   = 1'b1;
      drive_presetn = 1'b1;
      #0.1;
      drive_rst_n   = 1'b0;
      drive_presetn = 1'b0;
      pclk_cycles(5);
      #1.3;
      drive_presetn = 1'b1;
      pclk_cycles(2);
      reg_read(REG_STATUS, data, 1'b1);
      cycles(24);
      #(period_ns * 0.4);
      drive_rst_n = 1'b1;
      reset_release_cycle = cycle;
      init_check_pending = 1'b1;
      note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

      case (test_name)
        "apb":          watchdog_limit = 25000;
        "latency":      watchdog_limit = 10000;
        "miss":         watchdog_limit = 15000;
        "fp":           watchdog_limit = 25000;
        "remap":        watchdog_limit = 20000;
        "ordering":     watchdog_limit = 25000;
        "writeback":    watchdog_limit = 30000;
        "backpressure": watchdog_limit = 25000;
        "reset":        watchdog_limit = 30000;
        "random":       watchdog_limit = 35000;
        "workload":     watchdog_limit = 20000;
        default:        ;
      endcase

      case (test_name)
        "apb":          test_apb();
        "latency":      test_latency();
        "miss":         test_miss();
        "fp":           test_fp();
        "remap":        test_remap();
        "ordering":     test_ordering();
        "writeback":    test_writeback();
        "backpressure": test_backpressure();
        "reset":        test_reset();
        "random":       test_random();
        "workload":     test_workload();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase

      note($sformatf("%0d reads and %0d writes accepted, %0d cycles, %0d APB accesses (longest pready wait %0d)",
                     model.reads_accepted, model.writes_accepted, cycle, apb_accesses, apb_longest_wait));
      note($sformatf("%0d reads and %0d writes done, %0d fresh (%0d unique), %0d candidates, %0d failed compares, %0d re-sends",
                     model.reads_done, model.writes_done, model.fresh_sends, model.unique_sends,
                     model.dup_sends, model.mismatches, model.resends));
      note($sformatf("%0d sch_rc updates (%0d without a decrement), %0d held reads, %0d core resets",
                     model.rc_seen, model.rc_dec_dropped, model.reads_held, model.epoch));
      note($sformatf("walks: %0d reads, %0d writes, up to %0d outstanding, %0d stray responses",
                     walk_reads, walk_writes, walk_max_outstanding, walk_strays));
      note($sformatf("walk writes: %0d write-backs checked, %0d behind a posted write of their line, %0d reads behind one",
                     model.writebacks_seen, walk_writes_behind, walk_reads_behind));
    endtask

  endclass

endpackage
