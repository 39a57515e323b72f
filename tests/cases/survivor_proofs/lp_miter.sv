// ============================================================================
// lp_miter.sv  LP pipe and its macros against the mutated copy
// ============================================================================
module lp_miter (
  input logic               clk,
  input logic               reset_n,
  input logic               init_active,
  input logic [6:0]         init_word,
  input logic               read_fire,
  input logic               read_half,
  input logic [6:0]         read_word,
  input logic [28:0]        read_lp_tag,
  input logic               read_respond,
  input logic [11:0]        read_tag,
  input logic [7:0]         read_rseq,
  input logic               read_late,
  input logic               aux_fire,
  input logic               aux_half,
  input logic [6:0]         aux_word,
  input logic               aux_write,
  input logic [3:0]         aux_way_mask,
  input logic [63:0]        aux_wdata,
  input logic [28:0]        aux_lp_tag,
  input logic [3:0]         aux_pinned,
  input logic [1:0]         aux_random,
  input logic [7:0][63:0]   stored_word
);

  // Outputs of both copies
  logic         gold_read_hit,        mutant_read_hit;
  logic         gold_result_valid,    mutant_result_valid;
  logic [31:0]  gold_result_ptr,      mutant_result_ptr;
  logic [11:0]  gold_result_tag,      mutant_result_tag;
  logic [7:0]   gold_result_rseq,     mutant_result_rseq;
  logic         gold_result_unmapped, mutant_result_unmapped;
  logic         gold_result_late,     mutant_result_late;
  logic         gold_aux_hit,         mutant_aux_hit;
  logic [1:0]   gold_aux_hit_way,     mutant_aux_hit_way;
  logic [31:0]  gold_aux_hit_ptr,     mutant_aux_hit_ptr;
  logic         gold_victim_ok,       mutant_victim_ok;
  logic [1:0]   gold_victim_way,      mutant_victim_way;
  logic         gold_victim_dirty,    mutant_victim_dirty;
  logic [28:0]  gold_victim_tag,      mutant_victim_tag;
  logic [31:0]  gold_victim_ptr,      mutant_victim_ptr;
  logic         gold_flush_found,     mutant_flush_found;
  logic [1:0]   gold_flush_way,       mutant_flush_way;
  logic [28:0]  gold_flush_tag,       mutant_flush_tag;
  logic [31:0]  gold_flush_ptr,       mutant_flush_ptr;
  logic         gold_flush_blocked,   mutant_flush_blocked;
  logic [7:0]   gold_ce,              mutant_ce;
  logic [7:0]   gold_we,              mutant_we;
  logic [6:0]   gold_addr   [8],      mutant_addr   [8];
  logic [63:0]  gold_wdata  [8],      mutant_wdata  [8];
  logic [63:0]  gold_rdata  [8],      mutant_rdata  [8];

  dtc_lp_pipe u_gold (
    .clk (clk), .reset_n (reset_n), .init_active (init_active), .init_word (init_word),
    .read_fire (read_fire), .read_half (read_half), .read_word (read_word), .read_lp_tag (read_lp_tag),
    .read_respond (read_respond), .read_tag (read_tag), .read_rseq (read_rseq), .read_late (read_late), .read_hit (gold_read_hit),
    .result_valid (gold_result_valid), .result_ptr (gold_result_ptr), .result_tag (gold_result_tag),
    .result_rseq (gold_result_rseq), .result_unmapped (gold_result_unmapped), .result_late (gold_result_late),
    .aux_fire (aux_fire), .aux_half (aux_half), .aux_word (aux_word), .aux_write (aux_write),
    .aux_way_mask (aux_way_mask), .aux_wdata (aux_wdata), .aux_lp_tag (aux_lp_tag),
    .aux_pinned (aux_pinned), .aux_random (aux_random), .aux_hit (gold_aux_hit),
    .aux_hit_way (gold_aux_hit_way), .aux_hit_ptr (gold_aux_hit_ptr), .victim_ok (gold_victim_ok),
    .victim_way (gold_victim_way), .victim_dirty (gold_victim_dirty), .victim_tag (gold_victim_tag),
    .victim_ptr (gold_victim_ptr), .flush_found (gold_flush_found), .flush_way (gold_flush_way),
    .flush_tag (gold_flush_tag), .flush_ptr (gold_flush_ptr), .flush_blocked (gold_flush_blocked),
    .macro_ce (gold_ce), .macro_we (gold_we), .macro_addr (gold_addr), .macro_wdata (gold_wdata),
    .macro_rdata (gold_rdata)
  );

  lp_mutant u_mutant (
    .clk (clk), .reset_n (reset_n), .init_active (init_active), .init_word (init_word),
    .read_fire (read_fire), .read_half (read_half), .read_word (read_word), .read_lp_tag (read_lp_tag),
    .read_respond (read_respond), .read_tag (read_tag), .read_rseq (read_rseq), .read_late (read_late), .read_hit (mutant_read_hit),
    .result_valid (mutant_result_valid), .result_ptr (mutant_result_ptr), .result_tag (mutant_result_tag),
    .result_rseq (mutant_result_rseq), .result_unmapped (mutant_result_unmapped), .result_late (mutant_result_late),
    .aux_fire (aux_fire), .aux_half (aux_half), .aux_word (aux_word), .aux_write (aux_write),
    .aux_way_mask (aux_way_mask), .aux_wdata (aux_wdata), .aux_lp_tag (aux_lp_tag),
    .aux_pinned (aux_pinned), .aux_random (aux_random), .aux_hit (mutant_aux_hit),
    .aux_hit_way (mutant_aux_hit_way), .aux_hit_ptr (mutant_aux_hit_ptr), .victim_ok (mutant_victim_ok),
    .victim_way (mutant_victim_way), .victim_dirty (mutant_victim_dirty), .victim_tag (mutant_victim_tag),
    .victim_ptr (mutant_victim_ptr), .flush_found (mutant_flush_found), .flush_way (mutant_flush_way),
    .flush_tag (mutant_flush_tag), .flush_ptr (mutant_flush_ptr), .flush_blocked (mutant_flush_blocked),
    .macro_ce (mutant_ce), .macro_we (mutant_we), .macro_addr (mutant_addr), .macro_wdata (mutant_wdata),
    .macro_rdata (mutant_rdata)
  );

  // Macros: an enabled read loads the read port, a write or an idle cycle leaves it. Both
  // copies write the same words (checked below), so a word read by both in one cycle is the
  // same, and stored_word stands for it.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      if (gold_ce[macro] && !gold_we[macro])     gold_rdata[macro]   <= stored_word[macro];
      if (mutant_ce[macro] && !mutant_we[macro]) mutant_rdata[macro] <= stored_word[macro];
    end
  end

  // The miss-status file issues nothing during initialization, never fires both lanes into one
  // half, and asks for a read result only in the cycle after the read
  logic read_fired;
  logic aux_read_fired;

  always_ff @(posedge clk) begin
    read_fired     <= read_fire;
    aux_read_fired <= aux_fire && !aux_write;
  end

  always @* begin
    assume (!(init_active && (read_fire || aux_fire)));
    assume (!(read_fire && aux_fire && (read_half == aux_half)));
    if (read_respond) assume (read_fired);
  end

  // Macro pins: the same writes and addresses, and every read of the original also made
  always @* begin
    for (int macro = 0; macro < 8; macro++) begin
      assert (gold_we[macro] == mutant_we[macro]);
      assert (gold_addr[macro] == mutant_addr[macro]);
      assert (gold_wdata[macro] == mutant_wdata[macro]);
      assert (!gold_ce[macro] || mutant_ce[macro]);
      if (gold_we[macro] || mutant_we[macro]) assert (gold_ce[macro] == mutant_ce[macro]);
    end
  end

  // Results whenever the slice reads them
  always @* begin
    assert (gold_result_valid == mutant_result_valid);
    assert (gold_result_tag   == mutant_result_tag);
    assert (gold_result_rseq  == mutant_result_rseq);
    assert (gold_result_late  == mutant_result_late);
    assert (gold_victim_ok    == mutant_victim_ok);
    if (read_fired) assert (gold_read_hit == mutant_read_hit);
    if (gold_result_valid) begin
      assert (gold_result_ptr      == mutant_result_ptr);
      assert (gold_result_unmapped == mutant_result_unmapped);
    end
    if (aux_read_fired) begin
      assert (gold_aux_hit        == mutant_aux_hit);
      assert (gold_aux_hit_way    == mutant_aux_hit_way);
      assert (gold_aux_hit_ptr    == mutant_aux_hit_ptr);
      assert (gold_victim_way     == mutant_victim_way);
      assert (gold_victim_dirty   == mutant_victim_dirty);
      assert (gold_victim_tag     == mutant_victim_tag);
      assert (gold_victim_ptr     == mutant_victim_ptr);
      assert (gold_flush_found    == mutant_flush_found);
      assert (gold_flush_way      == mutant_flush_way);
      assert (gold_flush_tag      == mutant_flush_tag);
      assert (gold_flush_ptr      == mutant_flush_ptr);
      assert (gold_flush_blocked  == mutant_flush_blocked);
    end
  end

endmodule
