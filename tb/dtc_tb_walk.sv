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

  typedef struct {
    logic [7:0] id;
    line_t      data;
    longint     due;
  } response_t;

  typedef struct {
    addr_t      addr;
    logic [3:0] word;
    ptr_t       wdata;
    longint     due;
  } posted_t;

  response_t responses[$];
  posted_t   posted[$];
  bit        outstanding[256];

  // Counts read by the tests
  int  reads;
  int  writes;
  int  level1_reads;
  int  level2_reads;
  int  max_outstanding;
  int  reads_by_line[addr_t];
  int  writes_by_line[addr_t];

  function automatic int outstanding_count();
    int count;
    count = 0;
    foreach (outstanding[i]) count += outstanding[i];
    return count;
  endfunction

  // Posted writes reach the table, oldest first
  function automatic void apply_posted(addr_t only_addr, bit every_line, bit only_due);
    posted_t keep[$];
    foreach (posted[i]) begin
      if ((every_line || posted[i].addr == only_addr) && (!only_due || posted[i].due <= cycle))
        model.dram.set_word(posted[i].addr, int'(posted[i].word), posted[i].wdata);
      else
        keep.push_back(posted[i]);
    end
    posted = keep;
  endfunction

  // Called by the tests before the table is compared
  function automatic void drain_posted();
    apply_posted('0, 1'b1, 1'b0);
  endfunction

  // A response for an id that no entry can hold, which the block must take and drop
  int strays;

  function automatic void inject_stray(int slice);
    response_t response;
    response.id   = {3'(slice), 5'd31};
    response.data = rand_line();
    response.due  = cycle;
    responses.push_back(response);
    strays++;
  endfunction

  function automatic bit busy();
    return responses.size() != 0 || posted.size() != 0 || outstanding_count() != 0;
  endfunction

  initial begin
    walk_req_ready = 1'b0;
    walk_rsp_valid = 1'b0;
    walk_rsp_id    = '0;
    walk_rsp_data  = '0;
  end

  // The responder shares the core reset: reads in flight are dropped, posted writes land
  always @(negedge rst_n) begin
    responses.delete();
    if (model != null) drain_posted();
    foreach (outstanding[i]) outstanding[i] = 1'b0;
  end

  always @(posedge clk) begin
    logic    taken;
    int      pick;
    int      chosen;
    int      due_count;
    longint  latency;
    response_t response;
    posted_t   write;

    if (!rst_n) begin
      responses.delete();
      foreach (outstanding[i]) outstanding[i] = 1'b0;
      walk_rsp_valid <= 1'b0;
      walk_req_ready <= 1'b0;
    end else begin

      // Requests
      if (walk_req_valid && walk_req_ready) begin
        if (walk_req_write) begin
          writes++;
          if (!writes_by_line.exists(walk_req_addr)) writes_by_line[walk_req_addr] = 0;
          writes_by_line[walk_req_addr]++;
          if (!model.dram.level2.exists(walk_req_addr))
            fail($sformatf("walk write to %010h word %0d, which holds no level-2 table",
                           walk_req_addr, walk_req_word));
          write.addr  = walk_req_addr;
          write.word  = walk_req_word;
          write.wdata = walk_req_wdata;
          write.due   = cycle + rand_range(0, walk_wr_delay);
          posted.push_back(write);
        end else begin
          reads++;
          if (!reads_by_line.exists(walk_req_addr)) reads_by_line[walk_req_addr] = 0;
          reads_by_line[walk_req_addr]++;
          if (model.dram.level2.exists(walk_req_addr)) level2_reads++;
          else if (model.level1_used.exists(walk_req_addr)) level1_reads++;
          else fail($sformatf("walk read of %010h, a table line that no accepted request needs",
                              walk_req_addr));
          if (outstanding[walk_req_id])
            fail($sformatf("walk id %02h issued again before its response", walk_req_id));
          outstanding[walk_req_id] = 1'b1;
          apply_posted(walk_req_addr, 1'b0, 1'b0);
          latency = slow_line_latency.exists(walk_req_addr) ? slow_line_latency[walk_req_addr] :
                    rand_range(walk_lat_min, walk_lat_max);
          response.id   = walk_req_id;
          response.data = model.dram.read_line(walk_req_addr);
          response.due  = cycle + latency;
          responses.push_back(response);
          if (outstanding_count() > max_outstanding) max_outstanding = outstanding_count();
        end
      end

      apply_posted('0, 1'b1, 1'b1);

      // Responses, any due one first
      taken = walk_rsp_valid && walk_rsp_ready;
      if (taken) begin
        outstanding[walk_rsp_id] = 1'b0;
        walk_rsp_valid <= 1'b0;
      end
      if (!walk_rsp_valid || taken) begin
        due_count = 0;
        foreach (responses[i]) if (responses[i].due <= cycle) due_count++;
        if (due_count != 0) begin
          pick = rand_range(0, due_count - 1);
          chosen = -1;
          foreach (responses[i]) begin
            if (responses[i].due <= cycle && chosen < 0) begin
              if (pick == 0) chosen = i;
              pick--;
            end
          end
          walk_rsp_valid <= 1'b1;
          walk_rsp_id    <= responses[chosen].id;
          walk_rsp_data  <= responses[chosen].data;
          responses.delete(chosen);
        end
      end

      walk_req_ready <= chance(walk_ready_pct);
    end
  end

endmodule
