// ============================================================================
// dtc_rob.sv  Reorder buffer of FP results in write order
// ============================================================================
module dtc_rob
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Write description from the FP queue; unique writes carry their result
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
  output logic                retired,
  output logic [SEQ_W-1:0]    retire_seq
);

  localparam int ENTRIES = 32;
  localparam int INDEX_W = $clog2(ENTRIES);

  typedef struct packed {
    logic [SLICE_W-1:0] lp_slice;
    logic [SLICE_W-1:0] fp_slice;
    logic [SET_W-1:0]   set;
    logic [PFP_W-1:0]   pfp;
  } info_t;

  typedef struct packed {
    logic               hit;
    logic [PTR_W-1:0]   ptr;
  } result_t;

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [ENTRIES-1:0]  result_valid;
  logic [ENTRIES-1:0]  result_clear;
  result_t             result [ENTRIES];
  info_t               info   [ENTRIES];
  info_t               info_in;

  assign info_in.lp_slice = info_lp_slice;
  assign info_in.fp_slice = info_fp_slice;
  assign info_in.set      = info_set;
  assign info_in.pfp      = info_pfp;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic    write_west;
    logic    write_east;
    logic    write_unique;
    logic    write_info;
    logic    result_clk;
    logic    info_clk;
    result_t result_value;
    info_t   info_value;

    assign write_west   = west_valid & (west_seq[INDEX_W-1:0] == INDEX_W'(e));
    assign write_east   = east_valid & (east_seq[INDEX_W-1:0] == INDEX_W'(e));
    assign write_info   = info_valid & (info_seq[INDEX_W-1:0] == INDEX_W'(e));
    assign write_unique = write_info & info_unique;

    dtc_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (write_west | write_east | write_unique),
      .test_enable (scan_en),
      .gclk        (result_clk)
    );

    dtc_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (write_info),
      .test_enable (scan_en),
      .gclk        (info_clk)
    );

    // A unique write takes a fresh pointer like an FP miss
    always_ff @(posedge result_clk) begin
      result_value.hit <= (write_west & west_hit) | (write_east & east_hit);
      result_value.ptr <= write_west ? west_ptr : east_ptr;
    end

    always_ff @(posedge info_clk) begin
      info_value <= info_in;
    end

    assign result[e] = result_value;
    assign info[e]   = info_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid[e] <= 1'b0;
      end else if (write_west | write_east | write_unique) begin
        result_valid[e] <= 1'b1;
      end else if (result_clear[e]) begin
        result_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!((write_west | write_east | write_unique) & result_valid[e])) else $error("reorder buffer entry %0d written twice", e);
        assert (!(write_west & write_east)) else $error("reorder buffer entry %0d written by both halves", e);
        assert (!(write_west & (info[e].fp_slice != west_slice))) else $error("FP result for entry %0d from the wrong slice", e);
        assert (!(write_east & (info[e].fp_slice != east_slice))) else $error("FP result for entry %0d from the wrong slice", e);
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
  result_t             head_result;
  info_t               head_info;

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
      head_seq    <= load_seq;
      head_result <= result[load_index];
      head_info   <= info[load_index];
    end
  end

  // ==========================================================================
  // Retirement
  // ==========================================================================
  assign retire = head_valid & complete_ok[head_info.lp_slice] &
                  (head_result.hit | (fpinsert_ok[head_info.fp_slice] & alloc_ready));

  assign alloc_take     = retire & !head_result.hit;

  assign complete_send  = retire;
  assign complete_slice = head_info.lp_slice;
  assign complete_seq   = head_seq;
  assign complete_ptr   = head_result.hit ? head_result.ptr : alloc_ptr;
  assign complete_dup   = head_result.hit;

  assign fpinsert_send  = retire & !head_result.hit;
  assign fpinsert_slice = head_info.fp_slice;
  assign fpinsert_set   = head_info.set;
  assign fpinsert_pfp   = head_info.pfp;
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
    end
  end

endmodule
