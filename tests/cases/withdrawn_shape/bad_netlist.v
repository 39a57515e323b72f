// ============================================================================
// bad_netlist.v  Netlist that still holds the withdrawn macro
// ============================================================================
module bad_netlist (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  fakeram_256x128 u_old (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // The withdrawn outline under another name
  spare_block u_spare (
    .clk     (clk)
  );

endmodule
