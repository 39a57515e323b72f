// ============================================================================
// dtc_tb_host.sv  Host side: read and write request drivers
// ============================================================================
module dtc_tb_host
  import dtc_ref_pkg::*;
  import dtc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         tl_rd_valid,
  input  logic         tl_rd_ready,
  output logic [39:0]  tl_rd_addr,
  output logic [11:0]  tl_rd_tag,

  output logic         tl_wr_valid,
  input  logic         tl_wr_ready,
  output logic [39:0]  tl_wr_addr,
  output logic [11:0]  tl_wr_tag,
  output logic         tl_wr_unique,
  output logic [511:0] tl_wr_data
);

  logic [11:0] rd_tag_next;
  logic [11:0] wr_tag_next;

  // Tags rotate and skip those still in flight, so a tag is never reused at once
  function automatic logic [11:0] free_rd_tag();
    logic [11:0] tag;
    tag = rd_tag_next;
    for (int i = 0; i < 4096; i++) begin
      if (model == null || !model.read_by_tag.exists(tag)) break;
      tag++;
    end
    rd_tag_next = tag + 1'b1;
    return tag;
  endfunction

  function automatic logic [11:0] free_wr_tag();
    logic [11:0] tag;
    tag = wr_tag_next;
    for (int i = 0; i < 4096; i++) begin
      if (model == null || !model.write_by_tag.exists(tag)) break;
      tag++;
    end
    wr_tag_next = tag + 1'b1;
    return tag;
  endfunction

  initial begin
    tl_rd_valid  = 1'b0;
    tl_rd_addr   = '0;
    tl_rd_tag    = '0;
    tl_wr_valid  = 1'b0;
    tl_wr_addr   = '0;
    tl_wr_tag    = '0;
    tl_wr_unique = 1'b0;
    tl_wr_data   = '0;
    rd_tag_next  = '0;
    wr_tag_next  = '0;
  end

  // Read requests
  always @(posedge clk) begin
    logic taken;
    taken = tl_rd_valid && tl_rd_ready && rst_n;
    if (taken) begin
      void'(host_rd_q.pop_front());
      tl_rd_valid <= 1'b0;
    end
    if ((!tl_rd_valid || taken) && host_rd_q.size() != 0 && !host_hold && !chance(rd_gap_pct)) begin
      tl_rd_valid <= 1'b1;
      tl_rd_addr  <= host_rd_q[0].addr;
      tl_rd_tag   <= free_rd_tag();
    end
  end

  // Write requests
  always @(posedge clk) begin
    logic taken;
    taken = tl_wr_valid && tl_wr_ready && rst_n;
    if (taken) begin
      void'(host_wr_q.pop_front());
      tl_wr_valid <= 1'b0;
    end
    if ((!tl_wr_valid || taken) && host_wr_q.size() != 0 && !host_hold && !host_hold_wr &&
        !chance(wr_gap_pct)) begin
      tl_wr_valid  <= 1'b1;
      tl_wr_addr   <= host_wr_q[0].addr;
      tl_wr_data   <= host_wr_q[0].data;
      tl_wr_unique <= host_wr_q[0].unique_write;
      tl_wr_tag    <= free_wr_tag();
    end
  end

endmodule
