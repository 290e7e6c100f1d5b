{
  "top": "vcq",
  "files": [
    "rtl/vcq_pkg.sv",
    "rtl/vcq_revision_pkg.sv",
    "rtl/vcq.sv",
    "rtl/vcq_arbiter.sv",
    "rtl/vcq_bist_collar.sv",
    "rtl/vcq_bist_ctrl.sv",
    "rtl/vcq_clock_gate.sv",
    "rtl/vcq_cmdbuf.sv",
    "rtl/vcq_completion.sv",
    "rtl/vcq_find_first.sv",
    "rtl/vcq_intake.sv",
    "rtl/vcq_issue.sv",
    "rtl/vcq_mem_1r1w.sv",
    "rtl/vcq_mem_1rw_256x32.sv",
    "rtl/vcq_onehot_mux.sv",
    "rtl/vcq_prefix_or.sv",
    "rtl/vcq_queue_state.sv",
    "rtl/vcq_regport.sv",
    "rtl/vcq_regs.sv",
    "rtl/vcq_reset_sync.sv",
    "rtl/vcq_revision.sv",
    "rtl/vcq_rewrite.sv",
    "rtl/vcq_secded_correct.sv",
    "rtl/vcq_sync_bit.sv",
    "rtl/vcq_sync_tracker.sv",
    "rtl/vcq_translate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcq_tb",
    "files": [
      "model/vcq_ref_pkg.sv",
      "tb/vcq_bench_pkg.sv",
      "tb/vcq_tb_fetch.sv",
      "tb/vcq_tb_host.sv",
      "tb/vcq_tb_pipeline.sv",
      "tb/vcq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=errors +seed=3",
      "+test=syncs +seed=4",
      "+test=resets,readreset +seed=5",
      "+test=regport +seed=6",
      "+test=bist +seed=7",
      "+test=buffer,occupancy +seed=8",
      "+test=neighbour +seed=9",
      "+test=scenarios +seed=10",
      "+test=qcfg +seed=11",
      "+test=testmode +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/vcq.rst",
  "model": "model/vcq_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmds_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
