// ============================================================================
// dtc_tb_walk.sv  Walk responder over the DRAM table model
// ============================================================================
module dtc_tb_walk
  import dtc_ref_pkg::*;
  import dtc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         walk_req_valid,
  output logic         walk_req_ready,
  input  logic [39:0]  walk_req_addr,
  input  logic         walk_req_write,
  input  logic [3:0]   walk_req_word,
  input  logic [31:0]  walk_req_wdata,
  input  logic [7:0]   walk_req_id,

  output logic         walk_rsp_valid,
  input  logic         walk_rsp_ready,
  output logic [7:0]   walk_rsp_id,
  output logic [511:0] walk_rsp_data
);

  // Table line of the response on the port
  addr_t taken_addr;

  initial begin
    walk_req_ready = 1'b0;
    walk_rsp_valid = 1'b0;
    walk_rsp_id    = '0;
    walk_rsp_data  = '0;
  end

  // The responder shares the core reset: reads in flight are dropped, posted writes land
  always @(negedge rst_n) begin
    walk_responses.delete();
    if (model != null) walk_drain_posted();
    foreach (walk_outstanding[i]) walk_outstanding[i] = 1'b0;
  end

  always @(posedge clk) begin
    logic         taken;
    int           pick;
    int           chosen;
    int           due_count;
    longint       latency;
    walk_rsp_t    response;
    walk_posted_t write;
    writeback_t   record;
    addr_t        host;
    ptr_t         written[int];

    if (walk_req_valid) walk_req_last = cycle;

    if (!rst_n) begin
      walk_responses.delete();
      foreach (walk_outstanding[i]) walk_outstanding[i] = 1'b0;
      walk_rsp_valid <= 1'b0;
      walk_req_ready <= 1'b0;
    end else begin

      // Requests
      if (walk_req_valid && walk_req_ready) begin
        if (walk_req_write) begin
          walk_writes++;
          if (!walk_writes_by_line.exists(walk_req_addr)) walk_writes_by_line[walk_req_addr] = 0;
          walk_writes_by_line[walk_req_addr]++;
          if (!model.dram.level2.exists(walk_req_addr)) begin
            fail($sformatf("walk write to %010h word %0d, which holds no level-2 table",
                           walk_req_addr, walk_req_word));
          end else begin
            host = model.dram.level2_group[walk_req_addr] | addr_t'(walk_req_word);
            record.cycle = cycle;
            record.ptr   = walk_req_wdata;
            writebacks[host].push_back(record);
            model.writeback(host, walk_req_wdata, cycle);
          end

          // A random delay, never ahead of an older write to the same line
          if (!walk_line_accepted.exists(walk_req_addr)) walk_line_accepted[walk_req_addr] = 0;
          if (walk_posted_count(walk_req_addr) != 0) walk_writes_behind++;
          write.addr  = walk_req_addr;
          write.word  = walk_req_word;
          write.wdata = walk_req_wdata;
          write.order = walk_line_accepted[walk_req_addr];
          write.due   = cycle + rand_range(0, walk_wr_delay);
          if (walk_hold_next.exists(walk_req_addr)) begin
            write.due = cycle + walk_hold_next[walk_req_addr];
            walk_hold_next.delete(walk_req_addr);
          end
          if (walk_line_due.exists(walk_req_addr) && walk_line_due[walk_req_addr] > write.due)
            write.due = walk_line_due[walk_req_addr];
          walk_line_due[walk_req_addr] = write.due;
          walk_line_accepted[walk_req_addr]++;
          walk_written[walk_req_addr][int'(walk_req_word)] = walk_req_wdata;
          walk_posted.push_back(write);
        end else begin
          walk_reads++;
          if (!walk_reads_by_line.exists(walk_req_addr)) walk_reads_by_line[walk_req_addr] = 0;
          walk_reads_by_line[walk_req_addr]++;
          if (model.dram.level2.exists(walk_req_addr)) walk_level2_reads++;
          else if (model.level1_used.exists(walk_req_addr)) walk_level1_reads++;
          else fail($sformatf("walk read of %010h, a table line that no accepted request needs",
                              walk_req_addr));
          if (walk_outstanding[walk_req_id])
            fail($sformatf("walk id %02h issued again before its response", walk_req_id));
          walk_outstanding[walk_req_id] = 1'b1;
          walk_read_by_slice[walk_req_addr][int'(walk_req_id[7:5])] = cycle;

          // Every write to the line taken before the read is in its response
          if (walk_posted_count(walk_req_addr) != 0) walk_reads_behind++;
          walk_apply_posted(walk_req_addr, 1'b0, 1'b0);
          latency = slow_line_latency.exists(walk_req_addr) ? slow_line_latency[walk_req_addr] :
                    rand_range(walk_lat_min, walk_lat_max);
          if (slow_once_latency.exists(walk_req_addr)) begin
            latency = slow_once_latency[walk_req_addr];
            slow_once_latency.delete();
          end
          response.id   = walk_req_id;
          response.addr = walk_req_addr;
          response.data = model.dram.read_line(walk_req_addr);
          response.due  = cycle + latency;
          if (walk_written.exists(walk_req_addr)) begin
            written = walk_written[walk_req_addr];
            foreach (written[word])
              if (response.data[32*word +: 32] != written[word])
                fail($sformatf("walk read of %010h returns %08h in word %0d, the last write taken gave %08h",
                               walk_req_addr, response.data[32*word +: 32], word, written[word]));
          end
          walk_responses.push_back(response);
          if (walk_outstanding_count() > walk_max_outstanding)
            walk_max_outstanding = walk_outstanding_count();
        end
      end

      walk_apply_posted('0, 1'b1, 1'b1);

      // Responses, any due one first
      taken = walk_rsp_valid && walk_rsp_ready;
      if (taken) begin
        walk_outstanding[walk_rsp_id] = 1'b0;
        walk_rsp_by_slice[taken_addr][int'(walk_rsp_id[7:5])] = cycle;
        walk_rsp_valid <= 1'b0;
      end
      if (!walk_rsp_valid || taken) begin
        due_count = 0;
        foreach (walk_responses[i]) if (walk_responses[i].due <= cycle) due_count++;
        if (due_count != 0) begin
          pick = rand_range(0, due_count - 1);
          chosen = -1;
          foreach (walk_responses[i]) begin
            if (walk_responses[i].due <= cycle && chosen < 0) begin
              if (pick == 0) chosen = i;
              pick--;
            end
          end
          walk_rsp_valid <= 1'b1;
          taken_addr     <= walk_responses[chosen].addr;
          walk_rsp_id    <= walk_responses[chosen].id;
          walk_rsp_data  <= walk_responses[chosen].data;
          walk_responses.delete(chosen);
        end
      end

      walk_req_ready <= chance(walk_ready_pct);
    end
  end

endmodule
