// ============================================================================
// lp_enable_bad.sv  LP pipe, read lane on the wrong half
// ============================================================================
module lp_mutant
  import dtc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Initialization sweep
  input  logic                  init_active,
  input  logic [WORD_W-1:0]     init_word,

  // Read lane, arrival stage
  input  logic                  read_fire,
  input  logic                  read_half,
  input  logic [WORD_W-1:0]     read_word,
  input  logic [LP_TAG_W-1:0]   read_lp_tag,

  // Read lane, macro stage
  input  logic                  read_respond,
  input  logic [TAG_W-1:0]      read_tag,
  input  logic [RSEQ_W-1:0]     read_rseq,
  input  logic                  read_late,
  output logic                  read_hit,

  // Read result register
  output logic                  result_valid,
  output logic [PTR_W-1:0]      result_ptr,
  output logic [TAG_W-1:0]      result_tag,
  output logic [RSEQ_W-1:0]     result_rseq,
  output logic                  result_late,
  output logic                  result_unmapped,

  // Auxiliary lane, arrival stage
  input  logic                  aux_fire,
  input  logic                  aux_half,
  input  logic [WORD_W-1:0]     aux_word,
  input  logic                  aux_write,
  input  logic [3:0]            aux_way_mask,
  input  logic [63:0]           aux_wdata,
  input  logic [LP_TAG_W-1:0]   aux_lp_tag,

  // Auxiliary lane, macro stage
  input  logic [3:0]            aux_pinned,
  input  logic [1:0]            aux_random,
  output logic                  aux_hit,
  output logic [1:0]            aux_hit_way,
  output logic [PTR_W-1:0]      aux_hit_ptr,
  output logic                  victim_ok,
  output logic [1:0]            victim_way,
  output logic                  victim_dirty,
  output logic [LP_TAG_W-1:0]   victim_tag,
  output logic [PTR_W-1:0]      victim_ptr,
  output logic                  flush_found,
  output logic [1:0]            flush_way,
  output logic [LP_TAG_W-1:0]   flush_tag,
  output logic [PTR_W-1:0]      flush_ptr,
  output logic                  flush_blocked,

  // Macro pins, index 2*way+half
  output logic [7:0]            macro_ce,
  output logic [7:0]            macro_we,
  output logic [WORD_W-1:0]     macro_addr  [8],
  output logic [63:0]           macro_wdata [8],
  input  logic [63:0]           macro_rdata [8]
);

  // LP word fields
  localparam int VALID_BIT = 61;
  localparam int DIRTY_BIT = 62;
  localparam int PTR_LSB   = 29;

  logic                read_m_half;
  logic [LP_TAG_W-1:0] read_m_lp_tag;
  logic                aux_m_half;
  logic [LP_TAG_W-1:0] aux_m_lp_tag;

  logic [63:0]         read_way_word [4];
  logic [3:0]          read_way_hit;
  logic [3:0]          read_way_zero;
  logic [PTR_W-1:0]    read_ptr;
  logic                read_zero;

  logic [63:0]         aux_way_word [4];
  logic [3:0]          aux_way_valid;
  logic [3:0]          aux_way_dirty;
  logic [3:0]          aux_way_hit;
  logic [3:0]          invalid_free;
  logic [3:0]          unpinned;
  logic [3:0]          rotated;
  logic [1:0]          rotated_pick;
  logic [3:0]          flush_candidates;

  // ==========================================================================
  // Macro control
  // ==========================================================================
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int half = 0; half < 2; half++) begin
        if (init_active) begin
          macro_ce[2*way+half]    = 1'b1;
          macro_we[2*way+half]    = 1'b1;
          macro_addr[2*way+half]  = init_word;
          macro_wdata[2*way+half] = '0;
        end else begin
          macro_ce[2*way+half]    = (read_fire && (read_half == half[0]))
                                  || (aux_fire && (aux_half == half[0]));
          macro_we[2*way+half]    = aux_fire && (aux_half == half[0]) && aux_write && aux_way_mask[way];
          macro_addr[2*way+half]  = (aux_fire && (aux_half == half[0])) ? aux_word : read_word;
          macro_wdata[2*way+half] = aux_wdata;
        end
      end
    end
  end

  // Macro stage registers
  always_ff @(posedge clk) begin
    read_m_half   <= read_half;
    read_m_lp_tag <= read_lp_tag;
    aux_m_half    <= aux_half;
    aux_m_lp_tag  <= aux_lp_tag;
  end

  // ==========================================================================
  // Read lane: half select, tag compare, way select
  // ==========================================================================
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      read_way_word[way] = read_m_half ? macro_rdata[2*way] : macro_rdata[2*way+1];
      read_way_hit[way]  = read_way_word[way][VALID_BIT]
                         && (read_way_word[way][LP_TAG_W-1:0] == read_m_lp_tag);
      read_way_zero[way] = (read_way_word[way][PTR_LSB +: PTR_W] == '0);
    end
  end

  always_comb begin
    read_ptr  = '0;
    read_zero = 1'b0;
    for (int way = 0; way < 4; way++) begin
      read_ptr  = read_ptr | (read_way_word[way][PTR_LSB +: PTR_W] & {PTR_W{read_way_hit[way]}});
      read_zero = read_zero | (read_way_zero[way] && read_way_hit[way]);
    end
  end

  assign read_hit = |read_way_hit;

  // Result register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_respond && read_hit;
    end
  end

  always_ff @(posedge clk) begin
    result_ptr      <= read_ptr;
    result_unmapped <= read_zero;
    result_tag      <= read_tag;
    result_rseq     <= read_rseq;
    result_late     <= read_late;
  end

  // ==========================================================================
  // Auxiliary lane: set contents, victim and flush choice
  // ==========================================================================
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      aux_way_word[way]  = aux_m_half ? macro_rdata[2*way+1] : macro_rdata[2*way];
      aux_way_valid[way] = aux_way_word[way][VALID_BIT];
      aux_way_dirty[way] = aux_way_word[way][DIRTY_BIT];
      aux_way_hit[way]   = aux_way_valid[way] && (aux_way_word[way][LP_TAG_W-1:0] == aux_m_lp_tag);
    end
  end

  always_comb begin
    aux_hit_way = 2'd0;
    aux_hit_ptr = '0;
    for (int way = 0; way < 4; way++) begin
      aux_hit_ptr = aux_hit_ptr | (aux_way_word[way][PTR_LSB +: PTR_W] & {PTR_W{aux_way_hit[way]}});
      if (aux_way_hit[way]) begin
        aux_hit_way = 2'(way);
      end
    end
  end

  assign aux_hit = |aux_way_hit;

  // Victim: an invalid way, else a pseudo-random way, never a pinned one
  assign invalid_free = ~aux_way_valid & ~aux_pinned;
  assign unpinned     = ~aux_pinned;
  assign rotated      = (unpinned >> aux_random) | (unpinned << (3'd4 - {1'b0, aux_random}));

  always_comb begin
    rotated_pick = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (rotated[way]) begin
        rotated_pick = 2'(way);
      end
    end
  end

  always_comb begin
    victim_way = rotated_pick + aux_random;
    for (int way = 3; way >= 0; way--) begin
      if (invalid_free[way]) begin
        victim_way = 2'(way);
      end
    end
  end

  assign victim_ok    = |unpinned;
  assign victim_dirty = aux_way_valid[victim_way] && aux_way_dirty[victim_way];
  assign victim_tag   = aux_way_word[victim_way][LP_TAG_W-1:0];
  assign victim_ptr   = aux_way_word[victim_way][PTR_LSB +: PTR_W];

  // Flush: first dirty way that no entry pins
  assign flush_candidates = aux_way_valid & aux_way_dirty & ~aux_pinned;
  assign flush_found      = |flush_candidates;
  assign flush_blocked    = |(aux_way_valid & aux_way_dirty & aux_pinned);

  always_comb begin
    flush_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (flush_candidates[way]) begin
        flush_way = 2'(way);
      end
    end
  end

  assign flush_tag = aux_way_word[flush_way][LP_TAG_W-1:0];
  assign flush_ptr = aux_way_word[flush_way][PTR_LSB +: PTR_W];

endmodule
