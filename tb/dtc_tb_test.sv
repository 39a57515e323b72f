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

    task load_region(ptr_t base, ptr_t limit);
      model.region_load(base, limit, cycle);
      reg_write(REG_ALLOC_BASE, base);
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
      for (int i = 0; i < 900; i++) rd(lines[rand_range(0, lines.size() - 1)]);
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

      // A new region in traffic: base shadow, then limit
      load_region(REGION_BASE + 32'h0200_0000, REGION_BASE + 32'h0210_0000);
      wait_idle(10000, "apb region reload");
      reg_read(REG_STATUS, status);
      if (status[ST_ALLOC_LOW]) fail($sformatf("STATUS %08h keeps ALLOC_LOW with a full region", status));
      final_checks("apb region reload");

      // Commands refused while busy: make LP_FLUSH long with dirty lines and slow walks
      foreach (lines[i]) wr(lines[i], rand_line());
      wait_idle(10000, "apb dirty lines");
      walk_lat_min = 150;
      walk_lat_max = 250;
      walk_ready_pct = 30;
      busy_refusals = 0;
      reg_write(REG_CMD, 32'h1);
      apb_access(1'b1, REG_CMD, 32'h1, data, slverr);
      reg_read(REG_STATUS, status);
      if (slverr) busy_refusals++;
      else if (status[ST_FLUSH]) fail("second LP_FLUSH accepted while the first was still busy");
      if (busy_refusals == 0) fail("LP_FLUSH was never seen busy; the refusal was not tested");
      status_wait_clear(32'h1 << ST_FLUSH, 1000, "apb flush");
      walk_lat_min = 1;
      walk_lat_max = 40;
      walk_ready_pct = 100;
      wait_walks_quiet(64, 10000, "apb flush");
      void'(model.table_check());

      // FP_INVALIDATE refuses a second command and both region registers while busy
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 64; i++) wr(lines[rand_range(0, lines.size() - 1)], rand_line());
        for (int i = 0; i < 64; i++) rd(lines[rand_range(0, lines.size() - 1)]);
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
      add_lines(lines, 1, 0, 32);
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
      line_t data;
      line_t other;
      addr_t line_x;
      addr_t line_y;
      int count_before;
      int mismatches;

      build_lines(0, 4, 0, 64, 80, 10);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      add_lines(lines, 0, 0, 64);
      preload(lines, "fp preload");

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

      // A candidate whose line is not written yet: its first write waits on a slow walk
      mismatches = model.mismatches;
      for (int i = 0; i < 6; i++) begin
        line_x = line_addr(9 + i, 100 + i, i);
        model.map_line(line_x, 32'h0);
        line_y = lines[96 + i];
        data = rand_line();
        walk_lat_min = 200;
        walk_lat_max = 220;
        wr(line_x, data);
        cycles(40);
        wr(line_y, data);
        cycles(rand_range(0, 6));
        rd(line_y);
        wr(line_y, rand_line());
        rd(line_y);
        wait_idle(3000, "fp unwritten candidate");
        walk_lat_min = 1;
        walk_lat_max = 40;
      end
      if (model.mismatches - mismatches < 1)
        fail("no compare failed on a candidate whose line was not yet written");
      note($sformatf("%0d of 6 candidates of unwritten lines failed their compare",
                     model.mismatches - mismatches));

      // Two writes to one line with their FP lookups in different slices, one slice busy
      for (int i = 0; i < 16; i++) begin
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

      // After FP_INVALIDATE no older candidate is returned
      count_before = model.fresh_sends;
      fp_invalidate("fp invalidate");
      for (int i = 0; i < 24; i++) wr(lines[300 + i], {i[4:0], 480'h0} | 512'h5A5A_0000);
      wait_idle(3000, "fp after invalidate");
      if (model.fresh_sends - count_before != 24)
        fail($sformatf("%0d of 24 writes after FP_INVALIDATE took fresh pointers", model.fresh_sends - count_before));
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
      addr_t set_lines[$];
      int held_before;
      int writes_before;

      build_lines(0, 10, 0, 128, 80, 10);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      add_lines(lines, 0, 0, 64);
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

      // Four clean lines alone in a set, a write to a fifth that misses, writes to the four
      for (int round = 0; round < 4; round++) begin
        set_lines.delete();
        for (int tag = 1; tag <= 4; tag++) set_lines.push_back(line_addr(tag, 110 + round, 1));
        preload(set_lines, "remap set preload");
        walk_lat_min = 80;
        walk_lat_max = 120;
        wr(line_addr(5 + round, 110 + round, 1), rand_line());
        cycles(5);
        foreach (set_lines[i]) wr(set_lines[i], rand_line());
        walk_lat_min = 1;
        walk_lat_max = 40;
        wait_idle(3000, "remap install race");
        foreach (set_lines[i]) rd(set_lines[i]);
        rd(line_addr(5 + round, 110 + round, 1));
        wait_idle(3000, "remap install race reads");
      end

      // Four dirty lines alone in a set, a write that evicts one while sch_wr stalls
      for (int round = 0; round < 3; round++) begin
        set_lines.delete();
        for (int tag = 1; tag <= 4; tag++) set_lines.push_back(line_addr(tag, 120 + round, 2));
        foreach (set_lines[i]) wr(set_lines[i], rand_line());
        wait_idle(3000, "remap dirty set");
        writes_before = walk_writes;
        wr_stall = 1'b1;
        wr(line_addr(6 + round, 120 + round, 2), rand_line());
        cycles(60);
        foreach (set_lines[i]) rd(set_lines[i]);
        cycles(240);
        wr_stall = 1'b0;
        wait_idle(3000, "remap dirty victim");
        for (int wait_cycles = 0; wait_cycles < 500 && walk_writes == writes_before; wait_cycles++) cycles(1);
        if (walk_writes == writes_before)
          fail("an install over four dirty lines made no write-back; the case was not reached");
        foreach (set_lines[i]) rd(set_lines[i]);
        wait_idle(3000, "remap dirty victim reads");
      end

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
      add_lines(lines, 0, 0, 64);
      preload(lines, "ordering preload");

      // Every entry of a slice busy with slow misses: a write to a cached line, then a read
      for (int round = 0; round < 4; round++) begin
        walk_lat_min = 200;
        walk_lat_max = 220;
        for (int i = 0; i < 24; i++) rd(line_addr(ABSENT_TAG + i % 4, 100 + i, round));
        for (int wait_cycles = 0; wait_cycles < 150 && walk_outstanding_in_slice(round) < dtc_pkg::MSHR_ENTRIES;
             wait_cycles++)
          cycles(1);
        if (walk_outstanding_in_slice(round) < dtc_pkg::MSHR_ENTRIES)
          fail($sformatf("slice %0d had %0d walks outstanding; the case needs every entry busy",
                         round, walk_outstanding_in_slice(round)));
        line = line_addr(0, 7 + round, round);
        wr(line, rand_line());
        cycles(4 + 3 * round);
        rd(line);
        cycles(5);
        rd(line);
        wait_idle(5000, "ordering slice full, write first");
      end

      // The same with the read first and the write to its line after it
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 24; i++) rd(line_addr(ABSENT_TAG + 8 + i % 4, 100 + i, round + 4));
        for (int wait_cycles = 0; wait_cycles < 150 && walk_outstanding_in_slice(round + 4) < dtc_pkg::MSHR_ENTRIES;
             wait_cycles++)
          cycles(1);
        if (walk_outstanding_in_slice(round + 4) < dtc_pkg::MSHR_ENTRIES)
          fail($sformatf("slice %0d had %0d walks outstanding; the case needs every entry busy",
                         round + 4, walk_outstanding_in_slice(round + 4)));
        line = line_addr(0, 20 + round, round + 4);
        rd(line);
        cycles(round);
        wr(line, rand_line());
        cycles(3);
        rd(line);
        wait_idle(5000, "ordering slice full, read first");
      end
      walk_lat_min = 1;
      walk_lat_max = 40;

      // A remap waiting on a slow walk while more than 128 later writes complete
      for (int round = 0; round < 2; round++) begin
        slow = line_addr(5 + round, 10, 3);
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
      end

      // A duplicate write whose compare result comes late while 200 other writes pass
      for (int round = 0; round < 2; round++) begin
        data = rand_line();
        wr(lines[300 + round], data);
        wait_idle(2000, "ordering late compare first");
        cmp_delay_once = 450;
        line = lines[310 + round];
        wr(line, data);
        cycles(20);
        rd(line);
        for (int i = 0; i < 200; i++) begin
          wr(lines[rand_range(0, 255)], rand_line());
          if (i % 40 == 39) rd(line);
        end
        wait_idle(5000, "ordering late compare");
        if (model.last_write[line].later_writes < 128)
          fail($sformatf("only %0d later writes were taken while the compare result was late",
                         model.last_write[line].later_writes));
      end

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
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);

      // Dirty lines pushed out by later installs, then read again
      for (int tag = 0; tag < 8; tag++)
        for (int set = 0; set < 8; set++)
          for (int slice = 0; slice < 8; slice += 3) wr(line_addr(tag, set, slice), rand_line());
      wait_idle(10000, "writeback evictions");
      for (int tag = 0; tag < 8; tag++)
        for (int set = 0; set < 8; set++)
          for (int slice = 0; slice < 8; slice += 3) rd(line_addr(tag, set, slice));
      wait_idle(10000, "writeback rereads");
      if (walk_writes == 0) fail("evictions of dirty lines made no walk write");
      note($sformatf("%0d write-backs from evictions", walk_writes));

      // Read a dirty line right after the read that may evict it
      victim = line_addr(0, 20, 4);
      victim_table = model.dram.level2_addr(model.dram.level1_word(victim));
      victim_writes = walk_line_writes(victim_table);
      victim_reads = walk_line_reads(victim_table);
      for (int round = 0; round < 12; round++) begin
        wr(victim, rand_line());
        wait_idle(2000, "writeback victim");
        for (int tag = 1; tag <= 4; tag++) begin
          rd(line_addr(tag + 4 * round, 20, 4));
          rd(victim);
        end
        wait_idle(3000, "writeback victim reread");
      end

      if (walk_line_writes(victim_table) == victim_writes || walk_line_reads(victim_table) == victim_reads)
        fail("the dirty victim was never written back and walked again; the case was not reached");

      // LP_FLUSH writes back every dirty line; a second flush finds none
      flush_and_check("writeback flush");
      writes_before = walk_writes;
      lp_flush("writeback second flush");
      wait_walks_quiet(64, 5000, "writeback second flush");
      if (walk_writes != writes_before)
        fail($sformatf("a flush of a clean cache made %0d walk writes", walk_writes - writes_before));

      // A dirty line with no level-2 table: its write-back is dropped and flagged
      line = line_addr(ABSENT_TAG + 77, 33, 5);
      wr(line, rand_line());
      wait_idle(2000, "writeback table error");
      model.lost_line[line] = 1'b1;
      lp_flush("writeback table error");
      wait_walks_quiet(64, 5000, "writeback table error");
      reg_read(REG_STATUS, status);
      if (!status[ST_TABLE_ERR]) fail($sformatf("STATUS %08h without TABLE_ERR after a dropped write-back", status));
      reg_write(REG_STATUS, 32'h1 << ST_TABLE_ERR);
      reg_read(REG_STATUS, status);
      if (status[ST_TABLE_ERR]) fail("TABLE_ERR did not clear on a write of 1");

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
      for (int i = 0; i < 1500; i++) begin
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
      wait_idle(15000, "backpressure");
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
      add_lines(lines, 0, 0, 64);
      preload(lines, "reset preload");

      for (int round = 0; round < 2; round++) begin

        // Traffic with slow walks, then the core reset
        walk_lat_min = 200;
        walk_lat_max = 220;
        for (int i = 0; i < 400; i++) begin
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
        preload(lines, "reset reload");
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

      for (int batch = 0; batch < 8; batch++) begin
        for (int i = 0; i < 500; i++) begin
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
      wait_idle(15000, "random");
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
      build_lines(0, 1, 0, 256, 85, 5);
      model.start_epoch();
      bring_up(32'h0010_0000, REGION_BASE, REGION_BASE + 32'h0010_0000);
      add_lines(lines, 0, 0, 256);
      preload(lines, "workload preload");

      // One read and one write offered every cycle, past the end of the window
      for (int i = 0; i < warm_cycles + window_cycles + 200; i++) begin
        rd(lines[rand_range(0, lines.size() - 1)]);
        wr(lines[rand_range(0, lines.size() - 1)], rand_line());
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
      final_checks("workload");
    endtask


    // ========================================================================
    // Run one test
    // ========================================================================

    task run();
      logic [31:0] data;

      // Both resets from time zero; an APB access while the core is still in reset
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
    endtask

  endclass

endpackage
