// ============================================================================
// queue_gate_bad.sv  Gated FIFO, entry 1 gate always open
// ============================================================================
module dtc_gated_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [DEPTH-1:0] held,
  output logic [DEPTH*WIDTH-1:0] held_data,
  output logic [DEPTH*($clog2(DEPTH)+1)-1:0] held_place
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [WIDTH-1:0] store [DEPTH];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + $bits(count)'(push) - $bits(count)'(pop);
    end
  end

  // Entries, each behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_value;

    dtc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((e == 1) | (push & (write_ptr == PTR_W'(e)))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= push_data;
    end

    assign store[e] = entry_value;
    assign held_data[e*WIDTH +: WIDTH] = entry_value;
  end

  // Places that hold an entry, and their order counted from the read pointer
  for (genvar e = 0; e < DEPTH; e++) begin : g_held
    logic [PTR_W:0] offset;

    assign offset  = (PTR_W'(e) >= read_ptr) ? (PTR_W+1)'(PTR_W'(e) - read_ptr)
                                             : (PTR_W+1)'(e + DEPTH) - (PTR_W+1)'(read_ptr);
    assign held[e] = offset < (PTR_W+1)'(count);
    assign held_place[e*(PTR_W+1) +: PTR_W+1] = offset;
  end

  assign pop_data = store[read_ptr];
  assign empty    = (count == '0);
  assign full     = (count == DEPTH[$clog2(DEPTH+1)-1:0]);

endmodule
