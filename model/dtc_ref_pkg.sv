// ============================================================================
// dtc_ref_pkg.sv  Reference model of the translation cache
// ============================================================================
package dtc_ref_pkg;

  typedef logic [39:0]  addr_t;
  typedef logic [31:0]  ptr_t;
  typedef logic [511:0] line_t;
  typedef logic [63:0]  fp_t;

  localparam fp_t CRC_POLY = 64'h42F0_E1EB_A9EA_3693;

  // ==========================================================================
  // Fingerprint
  // ==========================================================================

  function automatic fp_t crc64(line_t data);
    fp_t crc;
    logic feedback;
    crc = '0;
    for (int i = 511; i >= 0; i--) begin
      feedback = crc[63] ^ data[i];
      crc = {crc[62:0], 1'b0} ^ (feedback ? CRC_POLY : 64'h0);
    end
    return crc;
  endfunction

  // The generator polynomial times x^shift has a zero CRC, so XOR-ing it into
  // a line gives a second line with the same fingerprint
  function automatic line_t crc_collision(line_t data, int shift);
    line_t pattern;
    pattern = '0;
    pattern[64:0] = {1'b1, CRC_POLY};
    return data ^ (pattern << shift);
  endfunction

  // The CRC is linear, so two message bits whose own fingerprints agree in bits [10:0] but not
  // in bits [40:11], flipped together, move a line to the other way of its FP set. Bit 0 is
  // shifted in last, so its fingerprint is the polynomial, and each higher bit multiplies by x.
  int same_set_bits[2] = '{-1, -1};

  function automatic line_t crc_same_set(line_t data);
    fp_t   column[512];
    line_t pattern;
    if (same_set_bits[0] < 0) begin
      column[0] = CRC_POLY;
      for (int i = 1; i < 512; i++)
        column[i] = {column[i-1][62:0], 1'b0} ^ (column[i-1][63] ? CRC_POLY : 64'h0);
      for (int i = 0; i < 512 && same_set_bits[0] < 0; i++)
        for (int j = i + 1; j < 512 && same_set_bits[0] < 0; j++)
          if (column[i][10:0] == column[j][10:0] && column[i][40:11] != column[j][40:11])
            same_set_bits = '{i, j};
    end
    pattern = (line_t'(1) << same_set_bits[0]) | (line_t'(1) << same_set_bits[1]);
    return data ^ pattern;
  endfunction

  // ==========================================================================
  // DRAM with both table levels
  // ==========================================================================

  class dtc_dram;
    line_t lines[addr_t];
    bit    level2[addr_t];
    addr_t level2_group[addr_t];
    ptr_t  table_base;
    ptr_t  next_level2;

    function new();
      table_base  = 32'h0010_0000;
      next_level2 = 32'h0080_0000;
    endfunction

    // An absent line is tested before it is read. The simulator reads a wide
    // operand of ?: ahead of the test, which adds the line with the array's
    // default value, and that default is random when the bench starts from a
    // random state.
    function line_t read_line(addr_t line_addr);
      if (!lines.exists(line_addr)) return '0;
      return lines[line_addr];
    endfunction

    function ptr_t get_word(addr_t line_addr, int word);
      line_t line;
      line = read_line(line_addr);
      return line[32*word +: 32];
    endfunction

    function void set_word(addr_t line_addr, int word, ptr_t value);
      line_t line;
      line = read_line(line_addr);
      line[32*word +: 32] = value;
      lines[line_addr] = line;
    endfunction

    function addr_t level1_addr(addr_t host);
      ptr_t upper;
      upper = table_base + {8'h00, host[39:16]};
      return {upper, host[15:8]};
    endfunction

    function addr_t level2_addr(ptr_t base);
      return {8'h00, base};
    endfunction

    function ptr_t level1_word(addr_t host);
      return get_word(level1_addr(host), int'(host[7:4]));
    endfunction

    // Pointer of a host line as a walk finds it
    function ptr_t lookup(addr_t host);
      ptr_t base;
      base = level1_word(host);
      if (base == 0) return 0;
      return get_word(level2_addr(base), int'(host[3:0]));
    endfunction

    // Level-2 line of the 16 host lines around host, made if absent
    function ptr_t add_group(addr_t host);
      ptr_t base;
      base = level1_word(host);
      if (base == 0) begin
        base = next_level2;
        next_level2 += 1;
        set_word(level1_addr(host), int'(host[7:4]), base);
        lines[level2_addr(base)] = '0;
        level2[level2_addr(base)] = 1'b1;
        level2_group[level2_addr(base)] = {host[39:4], 4'h0};
      end
      return base;
    endfunction

    function void map(addr_t host, ptr_t ptr);
      ptr_t base;
      base = add_group(host);
      set_word(level2_addr(base), int'(host[3:0]), ptr);
    endfunction

    function bit has_group(addr_t host);
      return level1_word(host) != 0;
    endfunction

    function dtc_dram copy();
      dtc_dram other;
      other = new();
      other.lines        = lines;
      other.level2       = level2;
      other.level2_group = level2_group;
      other.table_base   = table_base;
      other.next_level2  = next_level2;
      return other;
    endfunction
  endclass

  // ==========================================================================
  // Records of requests in flight
  // ==========================================================================

  class dtc_write;
    int       index;
    addr_t    addr;
    logic [11:0] tag;
    line_t    data;
    fp_t      fp;
    bit       unique_write;
    longint   accept_cycle;
    dtc_write prev;
    ptr_t     old_ptr;
    int       sends;
    ptr_t     first_ptr;
    bit       first_dup;
    longint   first_cycle;
    bit       expect_match;
    bit       cmp_done;
    bit       cmp_match;
    longint   cmp_cycle;
    bit       done;
    ptr_t     final_ptr;
    longint   done_cycle;
    int       later_writes;
    bit       written_back;
    dtc_write expect_from;
    int       fp_set_pfps;
  endclass

  class dtc_read;
    addr_t    addr;
    logic [11:0] tag;
    longint   accept_cycle;
    dtc_write dep;
    ptr_t     table_ptr;
    bit       held;
    bit       shown;
    longint   show_cycle;
    ptr_t     shown_ptr;
    int       latency;
    bit       marked;
  endclass

  class dtc_fresh;
    ptr_t   ptr;
    fp_t    fp;
    bit     inserted;
    int     write_index;
    longint cycle;
  endclass

  class dtc_region;
    ptr_t   base;
    ptr_t   limit;
    longint cycle;
  endclass

  class dtc_invalidate;
    longint cmd_cycle;
    bit     done;
    longint done_cycle;
  endclass

  // ==========================================================================
  // Reference of the visible behaviour
  // ==========================================================================

  class dtc_ref;
    dtc_dram dram;
    dtc_dram epoch_dram;

    // Requests in flight and line history of the current epoch
    dtc_write write_by_tag[logic [11:0]];
    dtc_read  read_by_tag[logic [11:0]];
    dtc_write last_write[addr_t];
    dtc_write dup_queue[$];
    dtc_write candidates[$];
    bit       lost_line[addr_t];
    bit       level1_used[addr_t];
    dtc_write last_writeback[addr_t];

    // Storage lines behind the pointers
    line_t    storage[ptr_t];

    // Allocator and FP history
    dtc_region     regions[$];
    dtc_fresh      fresh_by_ptr[ptr_t][$];
    dtc_write      fresh_owner[ptr_t];
    dtc_invalidate invalidates[$];

    // FP cache contents that a lookup must find: the newest inserted write of each fingerprint
    // (bits [40:0]) and the partial fingerprints offered to each FP set since its last clear
    dtc_write fp_inserted[logic [40:0]];
    bit       fp_set_pfps[logic [10:0]][logic [29:0]];
    dtc_write fp_window[$];
    dtc_write fp_writes[logic [40:0]][$];
    int       fp_hits_expected;

    // Reference-count updates
    int rc_expected[string];
    int rc_unmatched[string];
    int rc_delta[ptr_t];

    // Findings for the bench to print
    string errors[$];

    // Counts
    int     epoch;
    int     write_count;
    int     reads_accepted;
    int     writes_accepted;
    int     reads_done;
    int     writes_done;
    int     reads_held;
    int     dup_sends;
    int     mismatches;
    int     resends;
    int     fresh_sends;
    int     unique_sends;
    int     rc_seen;
    int     rc_dec_dropped;
    int     writebacks_seen;

    function new();
      dram = new();
      epoch_dram = dram.copy();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // ------------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------------

    // A core reset drops everything in flight; the table in DRAM is the new truth
    function void core_reset();
      write_by_tag.delete();
      read_by_tag.delete();
      last_write.delete();
      dup_queue.delete();
      candidates.delete();
      regions.delete();
      fresh_by_ptr.delete();
      fresh_owner.delete();
      invalidates.delete();
      rc_expected.delete();
      rc_unmatched.delete();
      rc_delta.delete();
      lost_line.delete();
      last_writeback.delete();
      fp_inserted.delete();
      fp_set_pfps.delete();
      fp_window.delete();
      fp_writes.delete();
      epoch_dram = dram.copy();
      epoch++;
    endfunction

    // Call after the bench has built the table and before traffic starts
    function void start_epoch();
      epoch_dram = dram.copy();
    endfunction

    // A mapping added to the table after the epoch started, kept in both copies
    function void map_line(addr_t addr, ptr_t ptr);
      ptr_t base;
      dram.map(addr, ptr);
      base = dram.level1_word(addr);
      epoch_dram.set_word(epoch_dram.level1_addr(addr), int'(addr[7:4]), base);
      epoch_dram.level2[dram.level2_addr(base)] = 1'b1;
      epoch_dram.set_word(dram.level2_addr(base), int'(addr[3:0]), ptr);
    endfunction

    function ptr_t table_ptr(addr_t addr);
      return epoch_dram.lookup(addr);
    endfunction

    // Pointer of a line after every accepted write to it has completed
    function ptr_t current_ptr(addr_t addr);
      if (last_write.exists(addr)) return last_write[addr].final_ptr;
      return table_ptr(addr);
    endfunction

    function bit line_settled(addr_t addr);
      if (!last_write.exists(addr)) return 1'b1;
      return last_write[addr].done;
    endfunction

    // ------------------------------------------------------------------------
    // Accepted requests
    // ------------------------------------------------------------------------

    function void read_accept(addr_t addr, logic [11:0] tag, longint cycle);
      dtc_read read;
      if (read_by_tag.exists(tag)) begin
        error($sformatf("read tag %03h accepted again while the first is in flight", tag));
        return;
      end
      read = new();
      read.addr = addr;
      read.tag = tag;
      read.accept_cycle = cycle;
      read.dep = last_write.exists(addr) ? last_write[addr] : null;
      read.table_ptr = table_ptr(addr);
      read.held = (read.dep != null) && !(read.dep.done && read.dep.done_cycle < cycle);
      read_by_tag[tag] = read;
      level1_used[dram.level1_addr(addr)] = 1'b1;
      reads_accepted++;
      if (read.held) reads_held++;
    endfunction

    function void write_accept(addr_t addr, logic [11:0] tag, line_t data, bit unique_write,
                               longint cycle);
      dtc_write write;
      if (write_by_tag.exists(tag)) begin
        error($sformatf("write tag %03h accepted again while the first is in flight", tag));
        return;
      end
      write = new();
      write.index = write_count++;
      write.addr = addr;
      write.tag = tag;
      write.data = data;
      write.fp = crc64(data);
      write.unique_write = unique_write;
      write.accept_cycle = cycle;
      write.prev = last_write.exists(addr) ? last_write[addr] : null;
      fp_expect(write);
      last_write[addr] = write;
      write_by_tag[tag] = write;
      level1_used[dram.level1_addr(addr)] = 1'b1;
      writes_accepted++;
    endfunction

    // ------------------------------------------------------------------------
    // Translated writes
    // ------------------------------------------------------------------------

    // First cycle that the sch_wr register shows one send of a write
    function void write_show(logic [11:0] tag, ptr_t ptr, bit dup, longint cycle);
      dtc_write write;
      if (!write_by_tag.exists(tag)) begin
        error($sformatf("sch_wr tag %03h ptr %08h matches no write in flight", tag, ptr));
        return;
      end
      write = write_by_tag[tag];
      if (write.sends == 0) begin
        if (write.prev != null && !(write.prev.done && write.prev.done_cycle < cycle))
          error($sformatf("write tag %03h to line %010h left before the earlier write tag %03h completed",
                          tag, write.addr, write.prev.tag));
      end else if (write.sends == 1) begin
        if (!(write.first_dup && write.cmp_done && !write.cmp_match && write.cmp_cycle < cycle))
          error($sformatf("write tag %03h sent a second time without a failed compare", tag));
        else if (dup)
          error($sformatf("write tag %03h re-sent with dup set", tag));
      end else begin
        error($sformatf("write tag %03h sent a third time", tag));
      end
    endfunction

    // Returns 1 when the send is a duplicate candidate that needs a compare
    function bit write_accepted(logic [11:0] tag, ptr_t ptr, bit dup, longint cycle);
      dtc_write write;
      ptr_t     old;
      if (!write_by_tag.exists(tag)) return 1'b0;
      write = write_by_tag[tag];
      write.sends++;
      if (write.sends == 1) begin
        old = (write.prev != null) ? write.prev.final_ptr : table_ptr(write.addr);
        write.old_ptr = old;
        write.first_ptr = ptr;
        write.first_dup = dup;
        write.first_cycle = cycle;
        fp_expect_check(write, dup);
        if (dup) begin
          dup_sends++;
          if (write.unique_write)
            error($sformatf("unique write tag %03h came out as a duplicate candidate", tag));
          if (ptr == 0)
            error($sformatf("write tag %03h got candidate pointer 0", tag));
          if (!candidate_filled(ptr))
            error($sformatf("write tag %03h was compared with line %08h before the write that fills it",
                            tag, ptr));
          write.expect_match = storage.exists(ptr) && (storage[ptr] == write.data);
          dup_queue.push_back(write);
          candidates.push_back(write);
          expect_rc(old, ptr);
          return 1'b1;
        end
        fresh_sends++;
        if (write.unique_write) unique_sends++;
        fresh_pointer(write, ptr, cycle, 1'b1);
        expect_rc(old, ptr);
        finish_write(write, ptr, cycle);
        return 1'b0;
      end
      if (write.sends == 2 && !dup) begin
        resends++;
        fresh_pointer(write, ptr, cycle, 1'b0);
        expect_rc(write.first_ptr, ptr);
        finish_write(write, ptr, cycle);
      end
      return 1'b0;
    endfunction

    // Compare results in the order of the dup sends
    function void compare_result(bit match, longint cycle);
      dtc_write write;
      if (dup_queue.size() == 0) begin
        error("sch_cmp transfer with no duplicate candidate waiting");
        return;
      end
      write = dup_queue.pop_front();
      if (match != write.expect_match)
        error($sformatf("bench data path answered %0d for write tag %03h, its bytes say %0d",
                        match, write.tag, write.expect_match));
      write.cmp_done = 1'b1;
      write.cmp_match = match;
      write.cmp_cycle = cycle;
      if (match) finish_write(write, write.first_ptr, cycle);
      else mismatches++;
    endfunction

    function bit compare_expected();
      if (dup_queue.size() == 0) return 1'b0;
      return dup_queue[dup_queue.size()-1].expect_match;
    endfunction

    function void finish_write(dtc_write write, ptr_t ptr, longint cycle);
      write.done = 1'b1;
      write.final_ptr = ptr;
      write.done_cycle = cycle;
      write.later_writes = write_count - write.index - 1;
      write_by_tag.delete(write.tag);
      writes_done++;
    endfunction

    // ------------------------------------------------------------------------
    // Write-backs
    // ------------------------------------------------------------------------

    // A walk write carries the pointer of a completed write to its line. It may lag a newer write
    // that completed after the write-back left its slice, but it never goes back behind an earlier
    // write-back of the line, and no write is written back twice.
    function void writeback(addr_t host, ptr_t ptr, longint cycle);
      dtc_write write;
      writebacks_seen++;
      write = last_write.exists(host) ? last_write[host] : null;
      while (write != null && !(write.done && write.final_ptr == ptr)) write = write.prev;
      if (write == null) begin
        error($sformatf("walk write of line %010h carries %08h, which no completed write to the line gave",
                        host, ptr));
        return;
      end
      if (write.written_back) begin
        error($sformatf("line %010h written back twice with %08h from write tag %03h",
                        host, ptr, write.tag));
        return;
      end
      if (last_writeback.exists(host) && last_writeback[host].index > write.index)
        error($sformatf("line %010h written back with %08h of write tag %03h after the newer %08h of tag %03h",
                        host, ptr, write.tag, last_writeback[host].final_ptr, last_writeback[host].tag));
      write.written_back = 1'b1;
      last_writeback[host] = write;
    endfunction

    // ------------------------------------------------------------------------
    // Allocator and FP candidates
    // ------------------------------------------------------------------------

    function void region_load(ptr_t base, ptr_t limit, longint cycle);
      dtc_region region;
      region = new();
      region.base = base;
      region.limit = limit;
      region.cycle = cycle;
      regions.push_back(region);
    endfunction

    // Fresh pointers of FP misses and unique writes are inserted into the FP cache, re-sends are not
    function void fresh_pointer(dtc_write write, ptr_t ptr, longint cycle, bit inserted);
      dtc_fresh record;
      bit in_region;
      bit reloaded;
      storage[ptr] = write.data;
      if (ptr == 0) begin
        error($sformatf("write tag %03h got fresh pointer 0", write.tag));
        return;
      end
      in_region = 1'b0;
      foreach (regions[i])
        if (ptr >= regions[i].base && ptr < regions[i].limit) in_region = 1'b1;
      if (!in_region)
        error($sformatf("write tag %03h got fresh pointer %08h outside every allocator region",
                        write.tag, ptr));
      if (fresh_owner.exists(ptr)) begin
        reloaded = 1'b0;
        foreach (regions[i])
          if (ptr >= regions[i].base && ptr < regions[i].limit &&
              regions[i].cycle > fresh_owner[ptr].accept_cycle)
            reloaded = 1'b1;
        if (!reloaded)
          error($sformatf("fresh pointer %08h handed out twice (write tags %03h and %03h)",
                          ptr, fresh_owner[ptr].tag, write.tag));
      end
      fresh_owner[ptr] = write;
      record = new();
      record.ptr = ptr;
      record.fp = write.fp;
      record.inserted = inserted;
      record.write_index = write.index;
      record.cycle = cycle;
      fresh_by_ptr[ptr].push_back(record);
      if (inserted) fp_inserted[write.fp[40:0]] = write;
      resolve_candidates(1'b0);
    endfunction

    function void invalidate_start(longint cycle);
      dtc_invalidate inval;
      inval = new();
      inval.cmd_cycle = cycle;
      invalidates.push_back(inval);
    endfunction

    // The cycle in which the CMD write's APB access started, which is no later than the command
    function void invalidate_issued(longint cycle);
      if (invalidates.size() != 0) invalidates[invalidates.size()-1].cmd_cycle = cycle;
    endfunction

    function void invalidate_done(longint cycle);
      if (invalidates.size() == 0) return;
      if (invalidates[invalidates.size()-1].done) return;
      invalidates[invalidates.size()-1].done = 1'b1;
      invalidates[invalidates.size()-1].done_cycle = cycle;
      fp_window_restart(invalidates[invalidates.size()-1].cmd_cycle);
    endfunction

    // ------------------------------------------------------------------------
    // FP hits that the cache must give
    // ------------------------------------------------------------------------
    // A lookup must hit when an earlier write of the same fingerprint took a fresh pointer that
    // was inserted, no FP_INVALIDATE has run since that write was accepted, and its FP set has
    // been offered at most two partial fingerprints, so no insert can have evicted it (two ways).
    // The insert is sent at retirement, before that write's sch_wr, and the margin covers its
    // queue in the FP slice. A hit whose line has not had its filling write comes out with a
    // fresh pointer that is not inserted, so the cache may still hold any earlier write's line,
    // and no hit is expected while an earlier write of the fingerprint was unsent or sent with
    // a fresh pointer within the margin.
    localparam int FP_INSERT_MARGIN = 100;

    function void fp_expect(dtc_write write);
      dtc_write earlier;
      logic [10:0] set;
      set = write.fp[10:0];
      fp_window.push_back(write);
      fp_writes[write.fp[40:0]].push_back(write);
      fp_set_pfps[set][write.fp[40:11]] = 1'b1;
      write.fp_set_pfps = fp_set_pfps[set].num();
      if (write.unique_write || !fp_inserted.exists(write.fp[40:0])) return;
      earlier = fp_inserted[write.fp[40:0]];
      if (earlier.first_cycle + FP_INSERT_MARGIN >= write.accept_cycle) return;
      if (write.fp_set_pfps > 2) return;
      write.expect_from = earlier;
    endfunction

    function void fp_expect_check(dtc_write write, bit dup);
      dtc_write earlier;
      earlier = write.expect_from;
      if (earlier == null) return;
      foreach (invalidates[i])
        if (!(invalidates[i].done && invalidates[i].done_cycle < earlier.accept_cycle)) return;
      foreach (fp_writes[write.fp[40:0]][i]) begin
        dtc_write other;
        other = fp_writes[write.fp[40:0]][i];
        if (other.index >= write.index) continue;
        if (other.sends == 0 || (!other.first_dup && other.first_cycle + FP_INSERT_MARGIN >= write.accept_cycle))
          return;
      end
      fp_hits_expected++;
      if (!dup)
        error($sformatf("write tag %03h (fingerprint %016h) missed in the FP cache, where write tag %03h inserted %08h in cycle %0d and its set holds %0d partial fingerprints",
                        write.tag, write.fp, earlier.tag, earlier.first_ptr, earlier.first_cycle,
                        write.fp_set_pfps));
    endfunction

    // After a clear only the inserts sent after the command started can be in the FP cache
    function void fp_window_restart(longint cmd_cycle);
      dtc_write keep[$];
      fp_set_pfps.delete();
      fp_inserted.delete();
      foreach (fp_window[i])
        if (fp_window[i].sends == 0 || fp_window[i].first_cycle >= cmd_cycle) begin
          keep.push_back(fp_window[i]);
          fp_set_pfps[fp_window[i].fp[10:0]][fp_window[i].fp[40:11]] = 1'b1;
        end
      fp_window = keep;
    endfunction

    // A candidate's line has had its filling write, and no region loaded since has given it back
    function bit candidate_filled(ptr_t ptr);
      dtc_fresh newest;
      if (!fresh_by_ptr.exists(ptr) || fresh_by_ptr[ptr].size() == 0) return 1'b0;
      newest = fresh_by_ptr[ptr][fresh_by_ptr[ptr].size() - 1];
      foreach (regions[i])
        if (ptr >= regions[i].base && ptr < regions[i].limit && regions[i].cycle > newest.cycle) return 1'b0;
      return 1'b1;
    endfunction

    // 0: no record yet, 1: legal, 2: only records older than a finished FP_INVALIDATE
    function int candidate_state(dtc_write write);
      dtc_fresh records[$];
      ptr_t ptr;
      bit   stale;
      int   state;
      ptr = write.first_ptr;
      state = 0;
      if (!fresh_by_ptr.exists(ptr)) return 0;
      records = fresh_by_ptr[ptr];
      foreach (records[i]) begin
        if (!records[i].inserted || records[i].fp[40:0] != write.fp[40:0]) continue;
        if (records[i].write_index >= write.index) continue;
        stale = 1'b0;
        foreach (invalidates[j])
          if (invalidates[j].cmd_cycle > records[i].cycle && invalidates[j].done &&
              invalidates[j].done_cycle < write.accept_cycle)
            stale = 1'b1;
        if (!stale) return 1;
        state = 2;
      end
      return state;
    endfunction

    function void resolve_candidates(bit final_check);
      dtc_write keep[$];
      int state;
      foreach (candidates[i]) begin
        state = candidate_state(candidates[i]);
        if (state == 1) continue;
        if (final_check) begin
          if (state == 2)
            errors.push_back($sformatf("write tag %03h got FP candidate %08h inserted before a finished FP_INVALIDATE",
                                       candidates[i].tag, candidates[i].first_ptr));
          else
            errors.push_back($sformatf("write tag %03h got FP candidate %08h that no earlier write with its fingerprint took",
                                       candidates[i].tag, candidates[i].first_ptr));
        end else begin
          keep.push_back(candidates[i]);
        end
      end
      candidates = keep;
    endfunction

    // ------------------------------------------------------------------------
    // Reference-count updates
    // ------------------------------------------------------------------------

    function string rc_key(bit inc_valid, ptr_t inc_ptr, bit dec_valid, ptr_t dec_ptr);
      return $sformatf("inc %s dec %s", inc_valid ? $sformatf("%08h", inc_ptr) : "-",
                       dec_valid ? $sformatf("%08h", dec_ptr) : "-");
    endfunction

    function void expect_rc(ptr_t old_ptr, ptr_t new_ptr);
      string key;
      if (old_ptr == new_ptr) return;
      key = rc_key(1'b1, new_ptr, old_ptr != 0, old_ptr);
      if (old_ptr == 0) rc_dec_dropped++;
      if (rc_unmatched.exists(key)) begin
        rc_unmatched[key]--;
        if (rc_unmatched[key] == 0) rc_unmatched.delete(key);
      end else begin
        if (!rc_expected.exists(key)) rc_expected[key] = 0;
        rc_expected[key]++;
      end
    endfunction

    function void rc_update(bit inc_valid, ptr_t inc_ptr, bit dec_valid, ptr_t dec_ptr);
      string key;
      rc_seen++;
      if (!inc_valid && !dec_valid) begin
        error("sch_rc transfer with neither half valid");
        return;
      end
      if (inc_valid && dec_valid && inc_ptr == dec_ptr)
        error($sformatf("sch_rc increments and decrements one pointer %08h", inc_ptr));
      if (inc_valid) begin
        if (!rc_delta.exists(inc_ptr)) rc_delta[inc_ptr] = 0;
        rc_delta[inc_ptr]++;
      end
      if (dec_valid) begin
        if (!rc_delta.exists(dec_ptr)) rc_delta[dec_ptr] = 0;
        rc_delta[dec_ptr]--;
      end
      key = rc_key(inc_valid, inc_ptr, dec_valid, dec_ptr);
      if (rc_expected.exists(key)) begin
        rc_expected[key]--;
        if (rc_expected[key] == 0) rc_expected.delete(key);
      end else begin
        if (!rc_unmatched.exists(key)) rc_unmatched[key] = 0;
        rc_unmatched[key]++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Translated reads
    // ------------------------------------------------------------------------

    // First cycle that sch_rd shows a read
    function dtc_read read_show(logic [11:0] tag, ptr_t ptr, bit unmapped, longint cycle);
      dtc_read read;
      if (!read_by_tag.exists(tag)) begin
        error($sformatf("sch_rd tag %03h ptr %08h matches no read in flight", tag, ptr));
        return null;
      end
      read = read_by_tag[tag];
      read.shown = 1'b1;
      read.show_cycle = cycle;
      read.shown_ptr = ptr;
      read.latency = int'(cycle - read.accept_cycle);
      if (unmapped != (ptr == 0))
        error($sformatf("sch_rd tag %03h ptr %08h with unmapped %0d", tag, ptr, unmapped));
      return read;
    endfunction

    // The sch_rd handshake: pointer and order against the writes before the read
    function void read_done(logic [11:0] tag, longint cycle);
      dtc_read read;
      ptr_t    expected;
      if (!read_by_tag.exists(tag)) return;
      read = read_by_tag[tag];
      read_by_tag.delete(tag);
      reads_done++;
      if (lost_line.exists(read.addr)) return;
      if (read.dep == null) begin
        expected = read.table_ptr;
      end else begin
        if (!(read.dep.done && read.dep.done_cycle < cycle)) begin
          error($sformatf("read tag %03h of line %010h left before the write tag %03h to it completed",
                          tag, read.addr, read.dep.tag));
          return;
        end
        expected = read.dep.final_ptr;
      end
      if (read.shown_ptr != expected)
        error($sformatf("read tag %03h of line %010h returned %08h, expected %08h",
                        tag, read.addr, read.shown_ptr, expected));
    endfunction

    // ------------------------------------------------------------------------
    // Checks at rest
    // ------------------------------------------------------------------------

    function void idle_issues(ref string issues[$]);
      int shown;
      shown = 0;
      foreach (read_by_tag[tag]) begin
        if (shown < 4)
          issues.push_back($sformatf("read tag %03h of line %010h not returned",
                                     tag, read_by_tag[tag].addr));
        shown++;
      end
      if (shown > 4) issues.push_back($sformatf("%0d reads not returned in all", shown));
      shown = 0;
      foreach (write_by_tag[tag]) begin
        if (shown < 4)
          issues.push_back($sformatf("write tag %03h to line %010h not completed (%0d sends)",
                                     tag, write_by_tag[tag].addr, write_by_tag[tag].sends));
        shown++;
      end
      if (shown > 4) issues.push_back($sformatf("%0d writes not completed in all", shown));
      if (dup_queue.size() != 0)
        issues.push_back($sformatf("%0d compare results not taken", dup_queue.size()));
      foreach (rc_expected[key])
        issues.push_back($sformatf("sch_rc {%s} expected %0d more time(s)", key, rc_expected[key]));
      foreach (rc_unmatched[key])
        issues.push_back($sformatf("sch_rc {%s} seen %0d time(s) with no write to match",
                                   key, rc_unmatched[key]));
    endfunction

    function bit idle();
      return read_by_tag.size() == 0 && write_by_tag.size() == 0 && dup_queue.size() == 0 &&
             rc_expected.size() == 0 && rc_unmatched.size() == 0;
    endfunction

    // Reference counts against the line map, over the lines written in this epoch
    function void balance_check();
      int expected[ptr_t];
      ptr_t start;
      ptr_t now;
      resolve_candidates(1'b1);
      foreach (last_write[addr]) begin
        start = epoch_dram.lookup(addr);
        now = last_write[addr].final_ptr;
        if (start == now) continue;
        if (start != 0) begin
          if (!expected.exists(start)) expected[start] = 0;
          expected[start]--;
        end
        if (!expected.exists(now)) expected[now] = 0;
        expected[now]++;
      end
      foreach (rc_delta[ptr]) begin
        if (!expected.exists(ptr)) expected[ptr] = 0;
        if (rc_delta[ptr] != expected[ptr])
          errors.push_back($sformatf("reference count of %08h moved by %0d, the line map by %0d",
                                     ptr, rc_delta[ptr], expected[ptr]));
        expected.delete(ptr);
      end
      foreach (expected[ptr])
        if (expected[ptr] != 0)
          errors.push_back($sformatf("reference count of %08h moved by 0, the line map by %0d",
                                     ptr, expected[ptr]));
    endfunction

    // The DRAM table after a flush holds every written line's pointer
    function int table_check();
      int   checked;
      ptr_t found;
      checked = 0;
      foreach (last_write[addr]) begin
        if (lost_line.exists(addr)) continue;
        found = dram.lookup(addr);
        if (found != last_write[addr].final_ptr)
          errors.push_back($sformatf("table word of line %010h holds %08h after the flush, expected %08h",
                                     addr, found, last_write[addr].final_ptr));
        checked++;
      end
      return checked;
    endfunction

    // Fresh pointers of the newest region are exactly [base, next)
    function void allocator_check(ptr_t next);
      dtc_region region;
      dtc_fresh  records[$];
      int count;
      if (regions.size() == 0) return;
      region = regions[regions.size()-1];
      if (next < region.base || next > region.limit) begin
        error($sformatf("ALLOC_NEXT %08h outside the region [%08h, %08h)", next, region.base, region.limit));
        return;
      end
      count = 0;
      foreach (fresh_by_ptr[ptr]) begin
        if (ptr < region.base || ptr >= region.limit) continue;
        records = fresh_by_ptr[ptr];
        if (records[records.size()-1].cycle < region.cycle) continue;
        if (ptr >= next)
          errors.push_back($sformatf("fresh pointer %08h at or above ALLOC_NEXT %08h", ptr, next));
        else
          count++;
      end
      if (count != int'(next - region.base))
        error($sformatf("%0d fresh pointers seen from the region, ALLOC_NEXT says %0d",
                        count, next - region.base));
    endfunction
  endclass

endpackage
