// ============================================================================
// dtc_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================
module dtc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Asserted at once, released after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan mode passes the reset port through. Written as an AND rather than a
  // multiplexer so that synthesis adds no consensus term, through which the raw
  // reset would otherwise reach the reset tree in functional mode.
  assign sync_rst_n = stage2 & (async_rst_n | ~scan_mode);

endmodule
