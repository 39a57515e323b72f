// ============================================================================
// dtc_top.sv  Line-deduplication translation cache, top level
// ============================================================================
module dtc_top
  import dtc_pkg::*;
(
  // Clocks and resets
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,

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

  // Translated reads
  output logic                sch_rd_valid,
  input  logic                sch_rd_ready,
  output logic [PTR_W-1:0]    sch_rd_ptr,
  output logic [TAG_W-1:0]    sch_rd_tag,
  output logic                sch_rd_unmapped,

  // Translated writes
  output logic                sch_wr_valid,
  input  logic                sch_wr_ready,
  output logic [PTR_W-1:0]    sch_wr_ptr,
  output logic [TAG_W-1:0]    sch_wr_tag,
  output logic                sch_wr_dup,

  // Byte-compare results of duplicate candidates
  input  logic                sch_cmp_valid,
  output logic                sch_cmp_ready,
  input  logic                sch_cmp_match,

  // Reference-count updates
  output logic                sch_rc_valid,
  input  logic                sch_rc_ready,
  output logic                sch_rc_inc_valid,
  output logic [PTR_W-1:0]    sch_rc_inc_ptr,
  output logic                sch_rc_dec_valid,
  output logic [PTR_W-1:0]    sch_rc_dec_ptr,

  // Table walks
  output logic                walk_req_valid,
  input  logic                walk_req_ready,
  output logic [ADDR_W-1:0]   walk_req_addr,
  output logic                walk_req_write,
  output logic [3:0]          walk_req_word,
  output logic [PTR_W-1:0]    walk_req_wdata,
  output logic [WALK_ID_W-1:0] walk_req_id,
  input  logic                walk_rsp_valid,
  output logic                walk_rsp_ready,
  input  logic [WALK_ID_W-1:0] walk_rsp_id,
  input  logic [LINE_W-1:0]   walk_rsp_data,

  // APB
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // Test
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [4:0]          scan_in,
  output logic [4:0]          scan_out
);

endmodule
