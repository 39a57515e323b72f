// ============================================================================
// dtc_tb_sched.sv  Scheduler side: readies and compare results
// ============================================================================
module dtc_tb_sched
  import dtc_ref_pkg::*;
  import dtc_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic sch_rd_ready,
  output logic sch_wr_ready,
  output logic sch_rc_ready,

  output logic sch_cmp_valid,
  input  logic sch_cmp_ready,
  output logic sch_cmp_match
);

  initial begin
    sch_rd_ready  = 1'b0;
    sch_wr_ready  = 1'b0;
    sch_rc_ready  = 1'b0;
    sch_cmp_valid = 1'b0;
    sch_cmp_match = 1'b0;
  end

  // Back-pressure
  always @(posedge clk) begin
    sch_rd_ready <= !rd_stall && chance(rd_ready_pct);
    sch_wr_ready <= !wr_stall && chance(wr_ready_pct);
    sch_rc_ready <= !rc_stall && chance(rc_ready_pct);
  end

  // Compare results, in the order of the duplicate sends
  always @(posedge clk) begin
    logic taken;
    if (!rst_n) begin
      sch_cmp_valid <= 1'b0;
    end else begin
      taken = sch_cmp_valid && sch_cmp_ready;
      if (taken) begin
        void'(cmp_q.pop_front());
        sch_cmp_valid <= 1'b0;
      end
      if ((!sch_cmp_valid || taken) && !cmp_stall && cmp_q.size() != 0 && cmp_q[0].due <= cycle &&
          !chance(cmp_gap_pct)) begin
        sch_cmp_valid <= 1'b1;
        sch_cmp_match <= cmp_q[0].match;
      end
    end
  end

endmodule
