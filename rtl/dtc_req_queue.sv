// ============================================================================
// dtc_req_queue.sv  Credited request queue with arrival register
// ============================================================================
module dtc_req_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  input  logic             take,
  output logic             stage_valid,
  output logic             stage_fresh,
  output logic [WIDTH-1:0] stage_data,
  output logic             backlog,
  output logic [$clog2(DEPTH+2)-1:0] pending,
  output logic             credit,

  // Requests waiting, the arrival register first, their places in arrival
  // order (0 = the arrival register), and the request that the arrival
  // register loads next
  output logic [DEPTH:0]   held,
  output logic [(DEPTH+1)*WIDTH-1:0] held_data,
  output logic [(DEPTH+1)*$clog2(DEPTH+1)-1:0] held_order,
  output logic [WIDTH-1:0] load_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic             stage_open;
  logic             fifo_empty;
  logic             fifo_full;
  logic             fifo_push;
  logic             fifo_pop;
  logic [WIDTH-1:0] fifo_head;
  logic [COUNT_W-1:0] fifo_count;
  logic [DEPTH-1:0] fifo_held;
  logic [DEPTH*WIDTH-1:0] fifo_held_data;
  logic [DEPTH*($clog2(DEPTH)+1)-1:0] fifo_held_place;

  // The arrival register is the oldest request, so it always loads first
  assign stage_open = !stage_valid || take;
  assign fifo_pop   = stage_open && !fifo_empty;
  assign fifo_push  = in_valid && !(stage_open && fifo_empty);
  assign backlog    = !fifo_empty;
  assign pending    = $bits(pending)'(fifo_count) + $bits(pending)'(stage_valid);

  dtc_gated_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (in_data),
    .pop       (fifo_pop),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count),
    .held       (fifo_held),
    .held_data  (fifo_held_data),
    .held_place (fifo_held_place)
  );

  assign held      = {fifo_held, stage_valid};
  assign held_data = {fifo_held_data, stage_data};

  // The FIFO's places stand behind the arrival register
  always_comb begin
    held_order[0 +: COUNT_W] = '0;
    for (int place = 0; place < DEPTH; place++) begin
      held_order[(place + 1)*COUNT_W +: COUNT_W]
        = COUNT_W'(fifo_held_place[place*($clog2(DEPTH)+1) +: $clog2(DEPTH)+1]) + 1'b1;
    end
  end
  assign load_data = fifo_empty ? in_data : fifo_head;

  // Arrival register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
      credit      <= 1'b0;
    end else begin
      credit <= take;
      if (stage_open) begin
        stage_valid <= fifo_pop || in_valid;
        stage_fresh <= !fifo_pop && in_valid;
      end else begin
        stage_fresh <= 1'b0;
      end
    end
  end

  // Arrival register payload, clocked only when loaded
  logic stage_load;
  logic stage_clock;

  assign stage_load = stage_open && (fifo_pop || in_valid);

  dtc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= fifo_pop ? fifo_head : in_data;
  end

  // Checks start with the first reset. From a random start state the
  // registered reset reads high until the first edge. Only the checks
  // read this flag, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) checks_on <= 1'b1;
  end

  // Queue checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(fifo_push && fifo_full && !fifo_pop))
        else $error("request queue overflow");
      assert (!(take && !stage_valid))
        else $error("request queue taken while empty");
    end
  end

endmodule
