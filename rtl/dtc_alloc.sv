// ============================================================================
// dtc_alloc.sv  Free-line allocator with write reservation
// ============================================================================
module dtc_alloc
  import dtc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Region load from the register file
  input  logic             region_load,
  input  logic [PTR_W-1:0] region_base,
  input  logic [PTR_W-1:0] region_limit,

  // Reservation events
  input  logic             write_accepted,
  input  logic             compare_done,
  input  logic             compare_match,

  // Pointers handed out: the compare first, then the reorder buffer
  input  logic             compare_take,
  input  logic             rob_take,
  output logic [PTR_W-1:0] compare_ptr,
  output logic [PTR_W-1:0] rob_ptr,
  output logic             has_one,
  output logic             has_two,

  // Admission of writes and status
  output logic             slack_ge1,
  output logic             slack_ge2,
  output logic             slack_ge3,
  output logic             alloc_low,
  output logic [PTR_W-1:0] limit,
  output logic [PTR_W-1:0] next
);

  localparam int RESERVE_W = 10;
  localparam int SLACK_W   = PTR_W + 2;

  // ==========================================================================
  // Pointers
  // ==========================================================================
  // Pointers left are kept as a count beside next, so that no subtraction
  // sits in front of the take decisions.
  logic [PTR_W:0]         available;
  logic [PTR_W:0]         available_next;
  logic [1:0]             takes;
  logic [RESERVE_W-1:0]   reserved;
  logic [RESERVE_W-1:0]   reserved_next;
  logic signed [SLACK_W-1:0] slack;
  logic signed [SLACK_W-1:0] slack_next;

  assign compare_ptr = next;
  assign rob_ptr     = compare_take ? next + 1'b1 : next;
  assign takes       = 2'(compare_take) + 2'(rob_take);

  assign available_next = region_load ? ({1'b0, region_limit} - {1'b0, region_base}) : (available - (PTR_W+1)'(takes));

  // ==========================================================================
  // Reservation
  // ==========================================================================
  // Reserved counts accepted writes without a pointer and duplicate writes
  // still waiting for their compare. Slack is pointers left minus reserved.
  assign reserved_next = reserved + RESERVE_W'(write_accepted) - RESERVE_W'(rob_take) - RESERVE_W'(compare_done);
  assign slack_next    = region_load ? (SLACK_W'(available_next) - SLACK_W'(reserved_next))
                                     : (slack - SLACK_W'(write_accepted) + SLACK_W'(compare_done & compare_match));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit     <= '0;
      next      <= '0;
      available <= '0;
      reserved  <= '0;
      slack     <= '0;
      has_one   <= 1'b0;
      has_two   <= 1'b0;
      slack_ge1 <= 1'b0;
      slack_ge2 <= 1'b0;
      slack_ge3 <= 1'b0;
      alloc_low <= 1'b1;
    end else begin
      if (region_load) begin
        limit <= region_limit;
        next  <= region_base;
      end else begin
        next  <= next + PTR_W'(takes);
      end
      available <= available_next;
      reserved  <= reserved_next;
      slack     <= slack_next;
      has_one   <= available_next >= (PTR_W+1)'(1);
      has_two   <= available_next >= (PTR_W+1)'(2);
      slack_ge1 <= slack_next >= 1;
      slack_ge2 <= slack_next >= 2;
      slack_ge3 <= slack_next >= 3;
      alloc_low <= slack_next <= 0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(compare_take & !has_one)) else $error("compare pointer taken from an empty region");
      assert (!(rob_take & !(compare_take ? has_two : has_one))) else $error("pointer taken from an empty region");
      assert (!((reserved == '0) & (compare_done | rob_take) & !write_accepted)) else $error("reservation underflow");
    end
  end

endmodule
