{
  "top": "dtc_top",
  "files": [
    "rtl/dtc_pkg.sv",
    "rtl/dtc_clock_gate.sv",
    "rtl/dtc_gated_fifo.sv",
    "rtl/dtc_fp_pipe.sv",
    "rtl/dtc_held_reads.sv",
    "rtl/dtc_lfsr.sv",
    "rtl/dtc_lp_pipe.sv",
    "rtl/dtc_mshr.sv",
    "rtl/dtc_slice_egress.sv",
    "rtl/dtc_req_queue.sv",
    "rtl/dtc_slice_ingress.sv",
    "rtl/dtc_sram_128x64.sv",
    "rtl/dtc_slice.sv",
    "rtl/dtc_alloc.sv",
    "rtl/dtc_sync.sv",
    "rtl/dtc_apb.sv",
    "rtl/dtc_out_stage.sv",
    "rtl/dtc_egress.sv",
    "rtl/dtc_hash.sv",
    "rtl/dtc_ingress.sv",
    "rtl/dtc_regs.sv",
    "rtl/dtc_reset_sync.sv",
    "rtl/dtc_rob.sv",
    "rtl/dtc_chain.sv",
    "rtl/dtc_fifo.sv",
    "rtl/dtc_router.sv",
    "rtl/dtc_walker.sv",
    "rtl/dtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtc_tb",
    "files": [
      "model/dtc_ref_pkg.sv",
      "tb/dtc_tb_pkg.sv",
      "tb/dtc_tb_host.sv",
      "tb/dtc_tb_sched.sv",
      "tb/dtc_tb_walk.sv",
      "tb/dtc_tb_apb.sv",
      "tb/dtc_tb_monitor.sv",
      "tb/dtc_tb_test.sv",
      "tb/dtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=apb",
      "+test=latency",
      "+test=miss",
      "+test=fp",
      "+test=remap",
      "+test=ordering",
      "+test=writeback",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dtc_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "dtc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dtc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
