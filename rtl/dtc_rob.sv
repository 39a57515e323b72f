// ============================================================================
// dtc_rob.sv  Reorder buffer of FP results in write order
// ============================================================================
module dtc_rob
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Write description from the FP queue, with the result of a unique write
  input  logic                info_valid,
  input  logic [SEQ_W-1:0]    info_seq,
  input  logic                info_unique,
  input  logic [SLICE_W-1:0]  info_lp_slice,
  input  logic [SLICE_W-1:0]  info_fp_slice,
  input  logic [SET_W-1:0]    info_set,
  input  logic [PFP_W-1:0]    info_pfp,

  // FP results from the west and east halves of the spine
  input  logic                west_valid,
  input  logic [SLICE_W-1:0]  west_slice,
  input  logic [SEQ_W-1:0]    west_seq,
  input  logic                west_hit,
  input  logic [PTR_W-1:0]    west_ptr,
  input  logic                east_valid,
  input  logic [SLICE_W-1:0]  east_slice,
  input  logic [SEQ_W-1:0]    east_seq,
  input  logic                east_hit,
  input  logic [PTR_W-1:0]    east_ptr,

  // Credits and allocator
  input  logic [SLICES-1:0]   complete_ok,
  input  logic [SLICES-1:0]   fpinsert_ok,
  input  logic                alloc_ready,
  input  logic [PTR_W-1:0]    alloc_ptr,
  output logic                alloc_take,

  // Write-accepted notice from the egress
  input  logic                filled_valid,
  input  logic [PTR_W-1:0]    filled_ptr,
  input  logic                filled_dup,

  // Remap complete and FP insert to the router
  output logic                complete_send,
  output logic [SLICE_W-1:0]  complete_slice,
  output logic [SEQ_W-1:0]    complete_seq,
  output logic [PTR_W-1:0]    complete_ptr,
  output logic                complete_dup,
  output logic                fpinsert_send,
  output logic [SLICE_W-1:0]  fpinsert_slice,
  output logic [SET_W-1:0]    fpinsert_set,
  output logic [PFP_W-1:0]    fpinsert_pfp,
  output logic [PTR_W-1:0]    fpinsert_ptr,

  // Retirement
  input  logic                candidate_drop,
  output logic                pointer_wait,
  output logic                retired,
  output logic [SEQ_W-1:0]    retire_seq
);

  localparam int ENTRIES = ROB_ENTRIES;
  localparam int INDEX_W = $clog2(ENTRIES);

  // A hit needs only its candidate pointer, a miss or unique write only the
  // set and partial fingerprint of its FP insert, so both share one field.
  // The description always arrives before the FP result, which overwrites
  // the field on a hit.
  localparam int SHARED_W = SET_W + PFP_W;

  typedef struct packed {
    logic [SLICE_W-1:0]  lp_slice;
    logic [SLICE_W-1:0]  fp_slice;
  } route_t;

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [ENTRIES-1:0]  result_valid;
  logic [ENTRIES-1:0]  result_clear;
  logic [ENTRIES-1:0]  described;
  logic                hit      [ENTRIES];
  route_t              route    [ENTRIES];
  logic [SHARED_W-1:0] shared   [ENTRIES];
  route_t              route_in;

  assign route_in.lp_slice = info_lp_slice;
  assign route_in.fp_slice = info_fp_slice;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                write_west;
    logic                write_east;
    logic                write_unique;
    logic                write_info;
    logic                write_result;
    logic                write_pointer;
    logic                route_clk;
    logic                shared_clk;
    logic                hit_value;
    route_t              route_value;
    logic [SHARED_W-1:0] shared_value;

    assign write_west    = west_valid & (west_seq[INDEX_W-1:0] == INDEX_W'(e));
    assign write_east    = east_valid & (east_seq[INDEX_W-1:0] == INDEX_W'(e));
    assign write_info    = info_valid & (info_seq[INDEX_W-1:0] == INDEX_W'(e));
    assign write_unique  = write_info & info_unique;
    assign write_result  = write_west | write_east | write_unique;
    assign write_pointer = (write_west & west_hit) | (write_east & east_hit);

    dtc_clock_gate u_route_gate (
      .clk         (clk),
      .enable      (write_info),
      .test_enable (scan_en),
      .gclk        (route_clk)
    );

    dtc_clock_gate u_shared_gate (
      .clk         (clk),
      .enable      (write_info | write_pointer),
      .test_enable (scan_en),
      .gclk        (shared_clk)
    );

    always_ff @(posedge route_clk) begin
      route_value <= route_in;
    end

    always_ff @(posedge shared_clk) begin
      if (write_info) begin
        shared_value <= {info_set, info_pfp};
      end else begin
        shared_value <= SHARED_W'(write_west ? west_ptr : east_ptr);
      end
    end

    // A unique write takes a fresh pointer like an FP miss
    always_ff @(posedge clk) begin
      if (write_result) begin
        hit_value <= write_pointer;
      end
    end

    assign hit[e]    = hit_value;
    assign route[e]  = route_value;
    assign shared[e] = shared_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid[e] <= 1'b0;
      end else if (write_result) begin
        result_valid[e] <= 1'b1;
      end else if (result_clear[e]) begin
        result_valid[e] <= 1'b0;
      end
    end

    // Only checked: the description is in place before the result
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        described[e] <= 1'b0;
      end else if (write_info) begin
        described[e] <= 1'b1;
      end else if (result_clear[e]) begin
        described[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(write_result & result_valid[e])) else $error("reorder buffer entry %0d written twice", e);
        assert (!(write_west & write_east)) else $error("reorder buffer entry %0d written by both halves", e);
        assert (!((write_west | write_east) & (write_info | !described[e]))) else $error("FP result for entry %0d before its description", e);
        assert (!(write_west & (route[e].fp_slice != west_slice))) else $error("FP result for entry %0d from the wrong slice", e);
        assert (!(write_east & (route[e].fp_slice != east_slice))) else $error("FP result for entry %0d from the wrong slice", e);
      end
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================
  // The oldest entry is copied into a register first, so the 32-way read is
  // apart from the credit checks and the pointer choice.
  logic [SEQ_W-1:0]    load_seq;
  logic [INDEX_W-1:0]  load_index;
  logic                load;
  logic                retire;
  logic                head_valid;
  logic [SEQ_W-1:0]    head_seq;
  logic                head_hit;
  route_t              head_route;
  logic [SHARED_W-1:0] head_shared;
  logic                head_unfilled;
  logic                unfilled_match;
  logic                candidate_used;

  assign load_index = load_seq[INDEX_W-1:0];
  assign load       = (!head_valid | retire) & result_valid[load_index];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_clear
    assign result_clear[e] = load & (load_index == INDEX_W'(e));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_seq   <= '0;
      head_valid <= 1'b0;
      retire_seq <= '0;
      retired    <= 1'b0;
    end else begin
      if (load) begin
        load_seq <= load_seq + 1'b1;
      end
      head_valid <= load | (head_valid & !retire);
      if (retire) begin
        retire_seq <= retire_seq + 1'b1;
      end
      retired <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_seq      <= load_seq;
      head_hit      <= hit[load_index];
      head_route    <= route[load_index];
      head_shared   <= shared[load_index];
      head_unfilled <= unfilled_match;
    end
  end

  // ==========================================================================
  // Lines not yet filled
  // ==========================================================================
  // Each inserted pointer is kept until the translated write that fills its
  // line has been taken on sch_wr. A hit on a kept pointer retires as a miss
  // without an insert, because the data path would compare the write with
  // the line's earlier bytes. Places freed after the head loaded are not
  // seen by it, which only turns a few more hits into misses.
  localparam int FILL_PLACES  = 32;
  localparam int FILL_COUNT_W = $clog2(FILL_PLACES + 1);

  logic [FILL_PLACES-1:0]  fill_valid;
  logic [PTR_W-1:0]        fill_ptr [FILL_PLACES];
  logic [FILL_PLACES-1:0]  fill_hit;
  logic [FILL_PLACES-1:0]  fill_done;
  logic [FILL_PLACES-1:0]  fill_free;
  logic [FILL_PLACES-1:0]  fill_take;
  logic [FILL_COUNT_W-1:0] fill_count;
  logic                    fill_room;
  logic                    add_valid;
  logic [PTR_W-1:0]        add_ptr;
  logic                    notice_valid;
  logic [PTR_W-1:0]        notice_ptr;
  logic                    notice_found;

  // Insert and notice registers in the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid    <= 1'b0;
      notice_valid <= 1'b0;
    end else begin
      add_valid    <= fpinsert_send;
      notice_valid <= filled_valid & !filled_dup;
    end
  end

  always_ff @(posedge clk) begin
    add_ptr    <= alloc_ptr;
    notice_ptr <= filled_ptr;
  end

  for (genvar p = 0; p < FILL_PLACES; p++) begin : g_fill
    assign fill_hit[p]  = fill_valid[p] & (fill_ptr[p] == shared[load_index][PTR_W-1:0]);
    assign fill_done[p] = notice_valid & fill_valid[p] & (fill_ptr[p] == notice_ptr);
  end

  // Lowest free place
  assign fill_free = ~fill_valid & (fill_valid + 1'b1);
  assign fill_take = add_valid ? fill_free : '0;

  assign unfilled_match = hit[load_index] & (fill_hit != '0);
  assign notice_found   = fill_done != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_count <= '0;
      fill_room  <= 1'b1;
    end else begin
      fill_valid <= (fill_valid & ~fill_done) | fill_take;
      fill_count <= fill_count + FILL_COUNT_W'(fpinsert_send) - FILL_COUNT_W'(notice_found);
      fill_room  <= (fill_count + FILL_COUNT_W'(fpinsert_send) - FILL_COUNT_W'(notice_found)) < FILL_COUNT_W'(FILL_PLACES);
    end
  end

  for (genvar p = 0; p < FILL_PLACES; p++) begin : g_fill_ptr
    logic             place_clk;
    logic [PTR_W-1:0] place_ptr;

    dtc_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (fill_take[p]),
      .test_enable (scan_en),
      .gclk        (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_ptr <= add_ptr;
    end

    assign fill_ptr[p] = place_ptr;
  end

  // ==========================================================================
  // Retirement
  // ==========================================================================
  // A candidate is used only while its line is filled and FP_INVALIDATE has
  // not dropped it. Otherwise the hit takes a fresh pointer and inserts
  // nothing, because its set and partial fingerprint are overwritten.
  assign candidate_used = head_hit & !head_unfilled & !candidate_drop;

  assign retire = head_valid & complete_ok[head_route.lp_slice] &
                  (candidate_used | (alloc_ready & (head_hit | (fpinsert_ok[head_route.fp_slice] & fill_room))));

  assign pointer_wait   = head_valid & !candidate_used & !alloc_ready;
  assign alloc_take     = retire & !candidate_used;

  assign complete_send  = retire;
  assign complete_slice = head_route.lp_slice;
  assign complete_seq   = head_seq;
  assign complete_ptr   = candidate_used ? head_shared[PTR_W-1:0] : alloc_ptr;
  assign complete_dup   = candidate_used;

  assign fpinsert_send  = retire & !head_hit;
  assign fpinsert_slice = head_route.fp_slice;
  assign {fpinsert_set, fpinsert_pfp} = head_shared;
  assign fpinsert_ptr   = alloc_ptr;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [SEQ_W-1:0] info_window;
  logic [SEQ_W-1:0] west_window;
  logic [SEQ_W-1:0] east_window;

  assign info_window = info_seq - retire_seq;
  assign west_window = west_seq - retire_seq;
  assign east_window = east_seq - retire_seq;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(info_valid & (info_window >= SEQ_W'(ENTRIES)))) else $error("write description outside the reorder window");
      assert (!(west_valid & (west_window >= SEQ_W'(ENTRIES)))) else $error("FP result outside the reorder window");
      assert (!(east_valid & (east_window >= SEQ_W'(ENTRIES)))) else $error("FP result outside the reorder window");
      assert (!(retire & (head_seq != retire_seq))) else $error("reorder buffer retired out of order");
      assert (!(head_valid & (head_seq != retire_seq))) else $error("reorder buffer head lost its place");
      assert (!(complete_send & !complete_dup & (complete_ptr == '0))) else $error("pointer 0 handed out");
      assert ($onehot0(fill_done)) else $error("unfilled pointer %08h kept in two places", notice_ptr);
      assert (!(add_valid & (fill_valid == '1))) else $error("unfilled pointer with no free place");
      assert (fill_count <= FILL_COUNT_W'(FILL_PLACES)) else $error("unfilled pointer count overflow");
    end
  end

endmodule
