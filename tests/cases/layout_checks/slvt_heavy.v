// ============================================================================
// slvt_heavy.v  Netlist with more SLVT cells than allowed
// ============================================================================
module slvt_heavy (input a, output y);
  wire [5:0] n;
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u_3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_SL u_4 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_R u_5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L u_6 (.A(n[5]), .Y(y));
endmodule
