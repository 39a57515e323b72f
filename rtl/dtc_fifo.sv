// ============================================================================
// dtc_fifo.sv  Synchronous first-in first-out queue
// ============================================================================
module dtc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;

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

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= push_data;
    end
  end

  assign pop_data = store[read_ptr];
  assign empty    = (count == '0);
  assign full     = (count == DEPTH[$clog2(DEPTH+1)-1:0]);

endmodule
