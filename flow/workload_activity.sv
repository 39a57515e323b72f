// ============================================================================
// workload_activity.sv  Design activity over the workload's window, as VCD
// ============================================================================
// Bound into the bench for the workload runs alone, since the bench itself
// must not write files
module workload_activity;
  import dtc_tb_pkg::*;

  string path;

  initial begin
    if (!$value$plusargs("activity=%s", path)) path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(0, dtc_tb.dut);
    $dumpoff;
    wait (window_on);
    $dumpon;
    wait (!window_on);
    $dumpoff;
  end
endmodule

bind dtc_tb workload_activity activity ();
