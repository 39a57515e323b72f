// ============================================================================
// dtc_chain.sv  Response chain with one register per slice column
// ============================================================================
module dtc_chain #(
  parameter int WIDTH    = 32,
  parameter int DEPTH    = 4,
  parameter int COLUMNS  = 4,
  parameter bit USE_STOP = 1'b1,
  localparam int SOURCES  = 2 * COLUMNS,
  localparam int SOURCE_W = $clog2(SOURCES),
  localparam int COUNT_W  = $clog2(DEPTH + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Source 2*k+r is row r of column k, counted from the far end
  input  logic                in_valid  [SOURCES],
  input  logic [WIDTH-1:0]    in_data   [SOURCES],
  output logic                credit    [SOURCES],
  output logic [COUNT_W-1:0]  held      [SOURCES],

  // Registered stop from the destination
  input  logic                stop,

  output logic                out_valid,
  output logic [WIDTH-1:0]    out_data,
  output logic [SOURCE_W-1:0] out_source
);

  // ==========================================================================
  // Buffers of the sources
  // ==========================================================================
  logic                 buffer_pop   [SOURCES];
  logic [WIDTH-1:0]     buffer_data  [SOURCES];
  logic                 buffer_empty [SOURCES];
  logic                 buffer_full  [SOURCES];
  logic [COUNT_W-1:0]   buffer_count [SOURCES];

  for (genvar j = 0; j < SOURCES; j++) begin : g_buffer
    dtc_gated_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (in_valid[j]),
      .push_data (in_data[j]),
      .pop       (buffer_pop[j]),
      .pop_data  (buffer_data[j]),
      .empty     (buffer_empty[j]),
      .full      (buffer_full[j]),
      .count     (buffer_count[j])
    );

    // Count of the cycle before, so that no far reader pulls the buffer
    always_ff @(posedge clk) begin
      held[j] <= buffer_count[j];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[j] <= 1'b0;
      end else begin
        credit[j] <= buffer_pop[j];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(in_valid[j] & buffer_full[j])) else $error("chain buffer overflow at source %0d", j);
        assert (buffer_count[j] <= COUNT_W'(DEPTH)) else $error("chain buffer count out of range at source %0d", j);
      end
    end
  end

  // ==========================================================================
  // Stop seen by every column
  // ==========================================================================
  // The stop register drives every column in the same cycle, so at most
  // COLUMNS items (those already in the stage registers) arrive after it rises.
  logic stop_seen;

  assign stop_seen = USE_STOP & stop;

  // ==========================================================================
  // Slot owners
  // ==========================================================================
  // Each slot carries the column that owns it, assigned in turn at the far
  // end. A column leaves an empty slot alone while the slot's owner, further
  // down the chain, has an item waiting. Every column is so sure of a share
  // of the slots, and the columns nearest the destination are not starved
  // while the chain runs full.
  localparam int COLUMN_W = (COLUMNS > 1) ? $clog2(COLUMNS) : 1;

  logic [COLUMN_W-1:0] next_owner;
  logic [COLUMNS-1:0]  waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_owner <= '0;
      waiting    <= '0;
    end else begin
      next_owner <= (next_owner == COLUMN_W'(COLUMNS - 1)) ? '0 : next_owner + 1'b1;
      for (int k = 0; k < COLUMNS; k++) begin
        waiting[k] <= !buffer_empty[2*k] | !buffer_empty[2*k+1];
      end
    end
  end

  // ==========================================================================
  // Column stages
  // ==========================================================================
  // An item already on the chain always moves on, so a column injects only
  // into an empty slot, alternating between its two rows.
  logic                stage_valid  [COLUMNS];
  logic [WIDTH-1:0]    stage_data   [COLUMNS];
  logic [SOURCE_W-1:0] stage_source [COLUMNS];
  logic [COLUMN_W-1:0] stage_owner  [COLUMNS];

  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    logic                upstream_valid;
    logic [COLUMN_W-1:0] upstream_owner;
    logic                owner_waits;
    logic                row_turn;
    logic                take_row0;
    logic                take_row1;
    logic                inject;

    if (k == 0) begin : g_first
      assign upstream_valid = 1'b0;
      assign upstream_owner = next_owner;
    end else begin : g_next
      assign upstream_valid = stage_valid[k-1];
      assign upstream_owner = stage_owner[k-1];
    end

    if (k == COLUMNS - 1) begin : g_last_owner
      assign owner_waits = 1'b0;
    end else begin : g_owner
      assign owner_waits = (upstream_owner > COLUMN_W'(k)) & waiting[upstream_owner];
    end

    assign inject      = !upstream_valid & !stop_seen & !owner_waits;
    assign take_row0   = inject & !buffer_empty[2*k] & (!row_turn | buffer_empty[2*k+1]);
    assign take_row1   = inject & !buffer_empty[2*k+1] & (row_turn | buffer_empty[2*k]);

    assign buffer_pop[2*k]   = take_row0;
    assign buffer_pop[2*k+1] = take_row1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
        stage_owner[k] <= '0;
        row_turn       <= 1'b0;
      end else begin
        stage_valid[k] <= upstream_valid | take_row0 | take_row1;
        stage_owner[k] <= upstream_owner;
        if (take_row0) begin
          row_turn <= 1'b1;
        end else if (take_row1) begin
          row_turn <= 1'b0;
        end
      end
    end

    if (k == 0) begin : g_first_data
      always_ff @(posedge clk) begin
        stage_data[k]   <= take_row1 ? buffer_data[2*k+1] : buffer_data[2*k];
        stage_source[k] <= take_row1 ? SOURCE_W'(2*k+1) : SOURCE_W'(2*k);
      end
    end else begin : g_next_data
      always_ff @(posedge clk) begin
        if (upstream_valid) begin
          stage_data[k]   <= stage_data[k-1];
          stage_source[k] <= stage_source[k-1];
        end else begin
          stage_data[k]   <= take_row1 ? buffer_data[2*k+1] : buffer_data[2*k];
          stage_source[k] <= take_row1 ? SOURCE_W'(2*k+1) : SOURCE_W'(2*k);
        end
      end
    end
  end

  assign out_valid  = stage_valid[COLUMNS-1];
  assign out_data   = stage_data[COLUMNS-1];
  assign out_source = stage_source[COLUMNS-1];

endmodule
