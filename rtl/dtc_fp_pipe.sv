// ============================================================================
// dtc_fp_pipe.sv  FP cache lookup, insert and invalidate
// ============================================================================
module dtc_fp_pipe
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Initialization sweep
  input  logic                init_active,
  input  logic [WORD_W-1:0]   init_word,
  input  logic                random,

  // Lookups
  input  logic                lookup_valid,
  input  logic [SET_W-1:0]    lookup_set,
  input  logic [PFP_W-1:0]    lookup_pfp,
  input  logic [SEQ_W-1:0]    lookup_seq,
  output logic                lookup_take,

  // Inserts
  input  logic                insert_valid,
  input  logic [SET_W-1:0]    insert_set,
  input  logic [PFP_W-1:0]    insert_pfp,
  input  logic [PTR_W-1:0]    insert_ptr,
  input  logic [$clog2(FPINSERT_CREDITS+2)-1:0] insert_pending,
  output logic                insert_take,

  // Invalidate command
  input  logic                invalidate_start,
  output logic                invalidate_done,

  // Results
  output logic                result_valid,
  output logic [SEQ_W-1:0]    result_seq,
  output logic                result_hit,
  output logic [PTR_W-1:0]    result_ptr,
  input  logic                result_grant,

  // Macro pins, index 2*way+half
  output logic [3:0]          macro_ce,
  output logic [3:0]          macro_we,
  output logic [WORD_W-1:0]   macro_addr  [4],
  output logic [63:0]         macro_wdata [4],
  input  logic [63:0]         macro_rdata [4]
);

  localparam int RESULT_DEPTH = 4;
  localparam int RESULT_W     = SEQ_W + 1 + PTR_W;
  localparam int COUNT_W      = $clog2(RESULT_DEPTH + 1);
  localparam int VALID_BIT    = 62;
  localparam int PTR_LSB      = 30;

  typedef enum logic [1:0] {
    INV_IDLE  = 2'd0,
    INV_DRAIN = 2'd1,
    INV_CLEAR = 2'd2,
    INV_WAIT  = 2'd3
  } inv_state_t;

  inv_state_t           inv_state;
  logic [$clog2(FPINSERT_CREDITS+2)-1:0] inv_inserts;
  logic [WORD_W-1:0]    inv_word;
  logic                 clearing;
  logic [WORD_W-1:0]    clear_word;

  logic                 lock;
  logic                 prefer_insert;
  logic                 write_pending;
  logic                 write_half;
  logic [WORD_W-1:0]    write_word;
  logic                 write_way;
  logic [63:0]          write_data;

  logic                 issue_allowed;
  logic                 insert_ready;
  logic                 result_space;
  logic                 lookup_fire;
  logic                 insert_fire;
  logic                 write_fire;
  logic                 issue_half;
  logic [WORD_W-1:0]    issue_word;

  logic                 fm_valid;
  logic                 fm_lookup;
  logic                 fm_half;
  logic [WORD_W-1:0]    fm_word;
  logic [PFP_W-1:0]     fm_pfp;
  logic [SEQ_W-1:0]     fm_seq;
  logic [PTR_W-1:0]     fm_ptr;

  logic [63:0]          way_word [2];
  logic [1:0]           way_valid;
  logic [1:0]           way_hit;
  logic                 set_hit;
  logic [PTR_W-1:0]     hit_ptr;
  logic                 insert_way;

  logic                 fifo_push;
  logic                 fifo_empty;
  logic                 fifo_full;
  logic [COUNT_W-1:0]   fifo_count;
  logic [RESULT_W-1:0]  fifo_head;

  // ==========================================================================
  // Issue
  // ==========================================================================
  assign clearing      = init_active || (inv_state == INV_CLEAR);
  assign clear_word    = init_active ? init_word : inv_word;
  // Inserts queued before an invalidate are written before the clear, so none outlives it
  assign issue_allowed = !clearing && ((inv_state == INV_IDLE) || (inv_state == INV_DRAIN))
                       && !lock && !write_pending;
  assign result_space  = (32'(fifo_count) + (fm_valid && fm_lookup ? 32'd1 : 32'd0)) < RESULT_DEPTH;
  assign lookup_fire   = issue_allowed && lookup_valid && result_space && !(insert_ready && prefer_insert);
  assign insert_ready  = insert_valid && ((inv_state == INV_IDLE) || (inv_inserts != '0));
  assign insert_fire   = issue_allowed && insert_ready && !lookup_fire;
  assign write_fire    = write_pending && !clearing;
  assign lookup_take   = lookup_fire;
  assign insert_take   = insert_fire;
  assign issue_half    = insert_fire ? insert_set[SET_W-1] : lookup_set[SET_W-1];
  assign issue_word    = insert_fire ? insert_set[WORD_W-1:0] : lookup_set[WORD_W-1:0];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      for (int half = 0; half < 2; half++) begin
        if (clearing) begin
          macro_ce[2*way+half]    = 1'b1;
          macro_we[2*way+half]    = 1'b1;
          macro_addr[2*way+half]  = clear_word;
          macro_wdata[2*way+half] = '0;
        end else begin
          macro_ce[2*way+half]    = (write_fire && (write_half == half[0]))
                                  || ((lookup_fire || insert_fire) && (issue_half == half[0]));
          macro_we[2*way+half]    = write_fire && (write_half == half[0]) && (write_way == way[0]);
          macro_addr[2*way+half]  = write_fire ? write_word : issue_word;
          macro_wdata[2*way+half] = write_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fm_valid      <= 1'b0;
      lock          <= 1'b0;
      prefer_insert <= 1'b0;
    end else begin
      fm_valid <= lookup_fire || insert_fire;
      if (insert_fire) begin
        lock <= 1'b1;
      end else if (write_fire) begin
        lock <= 1'b0;
      end
      if (lookup_fire && insert_ready) begin
        prefer_insert <= 1'b1;
      end else if (insert_fire) begin
        prefer_insert <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fm_lookup <= lookup_fire;
    fm_half   <= issue_half;
    fm_word   <= issue_word;
    fm_pfp    <= insert_fire ? insert_pfp : lookup_pfp;
    fm_seq    <= lookup_seq;
    fm_ptr    <= insert_ptr;
  end

  // ==========================================================================
  // Macro stage: compare and way choice
  // ==========================================================================
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_word[way]  = fm_half ? macro_rdata[2*way+1] : macro_rdata[2*way];
      way_valid[way] = way_word[way][VALID_BIT];
      way_hit[way]   = way_valid[way] && (way_word[way][PFP_W-1:0] == fm_pfp);
    end
  end

  assign set_hit = |way_hit;
  assign hit_ptr = way_hit[0] ? way_word[0][PTR_LSB +: PTR_W] : way_word[1][PTR_LSB +: PTR_W];

  // Insert: the way holding the same fingerprint, else an invalid way, else a random one
  always_comb begin
    if (way_hit[0]) begin
      insert_way = 1'b0;
    end else if (way_hit[1]) begin
      insert_way = 1'b1;
    end else if (!way_valid[0]) begin
      insert_way = 1'b0;
    end else if (!way_valid[1]) begin
      insert_way = 1'b1;
    end else begin
      insert_way = random;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      if (fm_valid && !fm_lookup) begin
        write_pending <= 1'b1;
      end else if (write_fire) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fm_valid && !fm_lookup) begin
      write_half <= fm_half;
      write_word <= fm_word;
      write_way  <= insert_way;
      write_data <= {2'b01, fm_ptr, fm_pfp};
    end
  end

  // ==========================================================================
  // Result queue
  // ==========================================================================
  assign fifo_push = fm_valid && fm_lookup;

  dtc_gated_fifo #(
    .WIDTH (RESULT_W),
    .DEPTH (RESULT_DEPTH)
  ) u_result_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data ({fm_seq, set_hit, hit_ptr}),
    .pop       (result_grant),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  assign result_valid = !fifo_empty;
  assign {result_seq, result_hit, result_ptr} = fifo_head;

  // ==========================================================================
  // Invalidate
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inv_state       <= INV_IDLE;
      inv_word        <= '0;
      inv_inserts     <= '0;
      invalidate_done <= 1'b0;
    end else begin
      invalidate_done <= 1'b0;
      case (inv_state)
        INV_IDLE: begin
          if (invalidate_start) begin
            inv_state   <= INV_DRAIN;
            inv_inserts <= insert_pending - $bits(inv_inserts)'(insert_fire);
          end
        end
        INV_DRAIN: begin
          if (insert_fire) begin
            inv_inserts <= inv_inserts - 1'b1;
          end
          if ((inv_inserts == '0) && !lock && !write_pending && !fm_valid) begin
            inv_state <= INV_CLEAR;
            inv_word  <= '0;
          end
        end
        INV_CLEAR: begin
          inv_word <= inv_word + 1'b1;
          if (inv_word == '1) begin
            inv_state <= INV_WAIT;
          end
        end
        default: begin
          if (fifo_empty) begin
            inv_state       <= INV_IDLE;
            invalidate_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Checks start with the first reset. From a random start state the
  // registered reset reads high until the first edge. Only the checks
  // read this flag, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) checks_on <= 1'b1;
  end

  // Result queue checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(fifo_push && fifo_full && !result_grant))
        else $error("FP result queue overflow");
      assert (!(result_grant && fifo_empty))
        else $error("FP result sent from an empty queue");
    end
  end

endmodule
