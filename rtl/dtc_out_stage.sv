// ============================================================================
// dtc_out_stage.sv  Output port register with skid buffer
// ============================================================================
module dtc_out_stage #(
  parameter int WIDTH    = 32,
  parameter int DEPTH    = 8,
  parameter int MARGIN   = 8,
  parameter bit CREDIT   = 1'b0,
  parameter int HOLD_BIT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  // Items with bit HOLD_BIT set wait in the skid while hold is high
  input  logic             hold,

  // Either a stop level (fewer than MARGIN free places) or, for a credit
  // sender, one pulse per transfer
  output logic             flow
);

  localparam int COUNT_W    = $clog2(DEPTH + 1);
  localparam int OCCUPY_W   = $clog2(DEPTH + 3);
  localparam int CAPACITY   = DEPTH + 1;
  localparam int STOP_LEVEL = CAPACITY - MARGIN;

  logic               transfer;
  logic               out_free;
  logic               load_buffer;
  logic               load_input;
  logic               skid_push;
  logic [WIDTH-1:0]   skid_data;
  logic               skid_empty;
  logic               skid_full;
  logic [COUNT_W-1:0] skid_count;
  logic [OCCUPY_W-1:0] occupied;
  logic               stop;
  logic               released;
  logic [WIDTH-1:0]   next_data;
  logic               held;

  assign transfer    = out_valid & out_ready;
  assign out_free    = !out_valid | transfer;
  assign next_data   = skid_empty ? in_data : skid_data;
  assign held        = hold & next_data[HOLD_BIT];
  assign load_buffer = out_free & !skid_empty & !held;
  assign load_input  = out_free & skid_empty & in_valid & !held;
  assign skid_push   = in_valid & !load_input;

  dtc_gated_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (skid_push),
    .push_data (in_data),
    .pop       (load_buffer),
    .pop_data  (skid_data),
    .empty     (skid_empty),
    .full      (skid_full),
    .count     (skid_count)
  );

  // ==========================================================================
  // Port register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load_buffer | load_input | (out_valid & !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load_buffer) begin
      out_data <= skid_data;
    end else if (load_input) begin
      out_data <= in_data;
    end
  end

  // ==========================================================================
  // Stop and release
  // ==========================================================================
  // The port's ready only picks one of two precomputed levels. A held item
  // counts as if it filled the port register, so the margin stays the same.
  assign occupied = OCCUPY_W'(skid_count) + OCCUPY_W'(out_valid | held) + OCCUPY_W'(in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop     <= 1'b0;
      released <= 1'b0;
    end else begin
      stop     <= (transfer & !held) ? (occupied > OCCUPY_W'(STOP_LEVEL + 1)) : (occupied > OCCUPY_W'(STOP_LEVEL));
      released <= transfer;
    end
  end

  assign flow = CREDIT ? released : stop;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_push & skid_full)) else $error("output skid buffer overflow");
    end
  end

endmodule
