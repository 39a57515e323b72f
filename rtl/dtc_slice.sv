// ============================================================================
// dtc_slice.sv  One slice: LP and FP caches with miss-status file
// ============================================================================
module dtc_slice
  import dtc_pkg::*;
#(
  parameter int MSHR_ENTRIES = dtc_pkg::MSHR_ENTRIES
) (
  input  logic                clk,
  input  logic                rst_n,

  // Scan
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // Read lookup
  input  logic                rq_lookup_valid,
  input  logic [KEY_W-1:0]    rq_lookup_key,
  input  logic [TAG_W-1:0]    rq_lookup_tag,
  input  logic [RSEQ_W-1:0]   rq_lookup_rseq,
  input  logic [SEQ_W-1:0]    rq_lookup_wseq,
  output logic                rs_lookup_credit,

  // Remap begin
  input  logic                rq_begin_valid,
  input  logic [KEY_W-1:0]    rq_begin_key,
  input  logic [TAG_W-1:0]    rq_begin_tag,
  input  logic [SEQ_W-1:0]    rq_begin_seq,
  output logic                rs_begin_credit,

  // Remap complete
  input  logic                rq_complete_valid,
  input  logic [SEQ_W-1:0]    rq_complete_seq,
  input  logic [PTR_W-1:0]    rq_complete_ptr,
  input  logic                rq_complete_dup,
  output logic                rs_complete_credit,

  // FP lookup
  input  logic                rq_fplookup_valid,
  input  logic [SET_W-1:0]    rq_fplookup_set,
  input  logic [PFP_W-1:0]    rq_fplookup_pfp,
  input  logic [SEQ_W-1:0]    rq_fplookup_seq,
  output logic                rs_fplookup_credit,

  // FP insert
  input  logic                rq_fpinsert_valid,
  input  logic [SET_W-1:0]    rq_fpinsert_set,
  input  logic [PFP_W-1:0]    rq_fpinsert_pfp,
  input  logic [PTR_W-1:0]    rq_fpinsert_ptr,
  output logic                rs_fpinsert_credit,

  // Walk word, write accepted, compare result, command
  input  logic                rq_walkword_valid,
  input  logic [ENTRY_W-1:0]  rq_walkword_entry,
  input  logic [PTR_W-1:0]    rq_walkword_word,
  input  logic                rq_accepted_valid,
  input  logic [ENTRY_W-1:0]  rq_accepted_entry,
  input  logic                rq_compare_valid,
  input  logic [ENTRY_W-1:0]  rq_compare_entry,
  input  logic                rq_compare_match,
  input  logic [PTR_W-1:0]    rq_compare_ptr,
  input  logic                rq_command_valid,
  input  logic [1:0]          rq_command_op,

  // Translated read
  output logic                rs_read_valid,
  output logic [PTR_W-1:0]    rs_read_ptr,
  output logic [TAG_W-1:0]    rs_read_tag,
  output logic                rs_read_unmapped,
  output logic [RSEQ_W-1:0]   rs_read_rseq,
  input  logic                rq_read_credit,

  // Translated write
  output logic                rs_write_valid,
  output logic [PTR_W-1:0]    rs_write_ptr,
  output logic [TAG_W-1:0]    rs_write_tag,
  output logic                rs_write_dup,
  output logic [ENTRY_W-1:0]  rs_write_entry,
  input  logic                rq_write_credit,

  // Reference-count update
  output logic                rs_refcnt_valid,
  output logic                rs_refcnt_inc_valid,
  output logic [PTR_W-1:0]    rs_refcnt_inc_ptr,
  output logic                rs_refcnt_dec_valid,
  output logic [PTR_W-1:0]    rs_refcnt_dec_ptr,
  input  logic                rq_refcnt_credit,

  // FP result
  output logic                rs_fpresult_valid,
  output logic [SEQ_W-1:0]    rs_fpresult_seq,
  output logic                rs_fpresult_hit,
  output logic [PTR_W-1:0]    rs_fpresult_ptr,
  input  logic                rq_fpresult_credit,

  // Walk request
  output logic                rs_walk_valid,
  output logic [ENTRY_W-1:0]  rs_walk_entry,
  output logic                rs_walk_level2,
  output logic                rs_walk_write,
  output logic [KEY_W-1:0]    rs_walk_key,
  output logic [PTR_W-1:0]    rs_walk_base,
  output logic [PTR_W-1:0]    rs_walk_wdata,
  input  logic                rq_walk_credit,

  // Command done and initialization status
  output logic                rs_done,
  output logic                rs_ready
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
