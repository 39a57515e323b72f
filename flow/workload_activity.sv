// ============================================================================
// workload_activity.sv  Design activity from the workload's window on, as VCD
// ============================================================================
// Bound into the bench for the workload runs alone, since the bench itself
// must not write files. The dump starts with the window and runs to the end
// of the run, because a power tool spreads the toggles over the file's whole
// span, including any stretch under $dumpoff.
module workload_activity;
  import dtc_tb_pkg::*;

  string path;

  initial begin
    if (!$value$plusargs("activity=%s", path)) path = "activity.vcd";
    wait (window_on);
    $dumpfile(path);
    $dumpvars(0, dtc_tb.dut);
  end
endmodule

bind dtc_tb workload_activity activity ();
