// ============================================================================
// dtc_tb.sv  Self-checking testbench of the translation cache
// ============================================================================
module dtc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dtc_ref_pkg::*;
  import dtc_tb_pkg::*;
  import dtc_tb_test_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock, 10 ns, started at a phase that no clk edge shares
  initial begin
    pclk = 1'b0;
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge pclk) pclk_count++;

  // Both resets are driven by the test program
  assign rst_n   = drive_rst_n;
  assign presetn = drive_presetn;

  // ==========================================================================
  // Design and bench agents
  // ==========================================================================

  logic         tl_rd_valid, tl_rd_ready;
  logic [39:0]  tl_rd_addr;
  logic [11:0]  tl_rd_tag;
  logic         tl_wr_valid, tl_wr_ready;
  logic [39:0]  tl_wr_addr;
  logic [11:0]  tl_wr_tag;
  logic         tl_wr_unique;
  logic [511:0] tl_wr_data;
  logic         sch_rd_valid, sch_rd_ready;
  logic [31:0]  sch_rd_ptr;
  logic [11:0]  sch_rd_tag;
  logic         sch_rd_unmapped;
  logic         sch_wr_valid, sch_wr_ready;
  logic [31:0]  sch_wr_ptr;
  logic [11:0]  sch_wr_tag;
  logic         sch_wr_dup;
  logic         sch_cmp_valid, sch_cmp_ready, sch_cmp_match;
  logic         sch_rc_valid, sch_rc_ready;
  logic         sch_rc_inc_valid, sch_rc_dec_valid;
  logic [31:0]  sch_rc_inc_ptr, sch_rc_dec_ptr;
  logic         walk_req_valid, walk_req_ready;
  logic [39:0]  walk_req_addr;
  logic         walk_req_write;
  logic [3:0]   walk_req_word;
  logic [31:0]  walk_req_wdata;
  logic [7:0]   walk_req_id;
  logic         walk_rsp_valid, walk_rsp_ready;
  logic [7:0]   walk_rsp_id;
  logic [511:0] walk_rsp_data;
  logic         apb_psel, apb_penable, apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata, apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic [4:0]   scan_out;

  dtc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .tl_rd_valid      (tl_rd_valid),
    .tl_rd_ready      (tl_rd_ready),
    .tl_rd_addr       (tl_rd_addr),
    .tl_rd_tag        (tl_rd_tag),
    .tl_wr_valid      (tl_wr_valid),
    .tl_wr_ready      (tl_wr_ready),
    .tl_wr_addr       (tl_wr_addr),
    .tl_wr_tag        (tl_wr_tag),
    .tl_wr_unique     (tl_wr_unique),
    .tl_wr_data       (tl_wr_data),
    .sch_rd_valid     (sch_rd_valid),
    .sch_rd_ready     (sch_rd_ready),
    .sch_rd_ptr       (sch_rd_ptr),
    .sch_rd_tag       (sch_rd_tag),
    .sch_rd_unmapped  (sch_rd_unmapped),
    .sch_wr_valid     (sch_wr_valid),
    .sch_wr_ready     (sch_wr_ready),
    .sch_wr_ptr       (sch_wr_ptr),
    .sch_wr_tag       (sch_wr_tag),
    .sch_wr_dup       (sch_wr_dup),
    .sch_cmp_valid    (sch_cmp_valid),
    .sch_cmp_ready    (sch_cmp_ready),
    .sch_cmp_match    (sch_cmp_match),
    .sch_rc_valid     (sch_rc_valid),
    .sch_rc_ready     (sch_rc_ready),
    .sch_rc_inc_valid (sch_rc_inc_valid),
    .sch_rc_inc_ptr   (sch_rc_inc_ptr),
    .sch_rc_dec_valid (sch_rc_dec_valid),
    .sch_rc_dec_ptr   (sch_rc_dec_ptr),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_addr    (walk_req_addr),
    .walk_req_write   (walk_req_write),
    .walk_req_word    (walk_req_word),
    .walk_req_wdata   (walk_req_wdata),
    .walk_req_id      (walk_req_id),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_ready   (walk_rsp_ready),
    .walk_rsp_id      (walk_rsp_id),
    .walk_rsp_data    (walk_rsp_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (5'b0),
    .scan_out         (scan_out)
  );

  dtc_tb_host u_host (
    .clk          (clk),
    .rst_n        (rst_n),
    .tl_rd_valid  (tl_rd_valid),
    .tl_rd_ready  (tl_rd_ready),
    .tl_rd_addr   (tl_rd_addr),
    .tl_rd_tag    (tl_rd_tag),
    .tl_wr_valid  (tl_wr_valid),
    .tl_wr_ready  (tl_wr_ready),
    .tl_wr_addr   (tl_wr_addr),
    .tl_wr_tag    (tl_wr_tag),
    .tl_wr_unique (tl_wr_unique),
    .tl_wr_data   (tl_wr_data)
  );

  dtc_tb_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .sch_rd_ready  (sch_rd_ready),
    .sch_wr_ready  (sch_wr_ready),
    .sch_rc_ready  (sch_rc_ready),
    .sch_cmp_valid (sch_cmp_valid),
    .sch_cmp_ready (sch_cmp_ready),
    .sch_cmp_match (sch_cmp_match)
  );

  dtc_tb_walk u_walk (
    .clk            (clk),
    .rst_n          (rst_n),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_addr  (walk_req_addr),
    .walk_req_write (walk_req_write),
    .walk_req_word  (walk_req_word),
    .walk_req_wdata (walk_req_wdata),
    .walk_req_id    (walk_req_id),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_ready (walk_rsp_ready),
    .walk_rsp_id    (walk_rsp_id),
    .walk_rsp_data  (walk_rsp_data)
  );

  dtc_tb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  dtc_tb_monitor u_monitor (
    .clk              (clk),
    .rst_n            (rst_n),
    .tl_rd_valid      (tl_rd_valid),
    .tl_rd_ready      (tl_rd_ready),
    .tl_rd_addr       (tl_rd_addr),
    .tl_rd_tag        (tl_rd_tag),
    .tl_wr_valid      (tl_wr_valid),
    .tl_wr_ready      (tl_wr_ready),
    .tl_wr_addr       (tl_wr_addr),
    .tl_wr_tag        (tl_wr_tag),
    .tl_wr_unique     (tl_wr_unique),
    .tl_wr_data       (tl_wr_data),
    .sch_rd_valid     (sch_rd_valid),
    .sch_rd_ready     (sch_rd_ready),
    .sch_rd_ptr       (sch_rd_ptr),
    .sch_rd_tag       (sch_rd_tag),
    .sch_rd_unmapped  (sch_rd_unmapped),
    .sch_wr_valid     (sch_wr_valid),
    .sch_wr_ready     (sch_wr_ready),
    .sch_wr_ptr       (sch_wr_ptr),
    .sch_wr_tag       (sch_wr_tag),
    .sch_wr_dup       (sch_wr_dup),
    .sch_cmp_valid    (sch_cmp_valid),
    .sch_cmp_ready    (sch_cmp_ready),
    .sch_cmp_match    (sch_cmp_match),
    .sch_rc_valid     (sch_rc_valid),
    .sch_rc_ready     (sch_rc_ready),
    .sch_rc_inc_valid (sch_rc_inc_valid),
    .sch_rc_inc_ptr   (sch_rc_inc_ptr),
    .sch_rc_dec_valid (sch_rc_dec_valid),
    .sch_rc_dec_ptr   (sch_rc_dec_ptr),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_addr    (walk_req_addr),
    .walk_req_write   (walk_req_write),
    .walk_req_word    (walk_req_word),
    .walk_req_wdata   (walk_req_wdata),
    .walk_req_id      (walk_req_id),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_ready   (walk_rsp_ready)
  );

  // ==========================================================================
  // Finish
  // ==========================================================================

  string test_name = "random";
  int    seed = 1;

  // The verdict is the last line, given once
  task automatic finish_run();
    if (verdict_given) return;
    collect_model_errors();
    verdict_given = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d error(s), first: %s", test_name, error_count, first_error);
    end
    $finish;
  endtask

  // Watchdog in clk cycles, so a hang at any period ends the run; each test sets its limit
  initial begin
    wait (cycle >= watchdog_limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
    if (model != null) issues_to_errors("watchdog");
    finish_run();
  end

  // Stop early once errors pile up or the block stops answering
  initial begin
    wait (error_count >= 60 || stop_now);
    finish_run();
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    dtc_tb_test test;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_rng(longint'(seed) + 64'd1000 * longint'(test_name.len()));
    model = new();
    test = new(test_name, seed);
    test.run();
    finish_run();
  end

endmodule
