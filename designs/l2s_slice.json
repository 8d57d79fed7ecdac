{
  "top": "l2s_slice",
  "files": [
    "rtl/l2s_check_start.sv",
    "rtl/l2s_clock_gate.sv",
    "rtl/l2s_sram_128x64.sv",
    "rtl/l2s_bank_tags.sv",
    "rtl/l2s_bank_lookup.sv",
    "rtl/l2s_bank_data.sv",
    "rtl/l2s_snapshot_queue.sv",
    "rtl/l2s_drain_walker.sv",
    "rtl/l2s_epoch_counters.sv",
    "rtl/l2s_bank.sv",
    "rtl/l2s_sync.sv",
    "rtl/l2s_reset_sync.sv",
    "rtl/l2s_ahb_slave.sv",
    "rtl/l2s_core_regs.sv",
    "rtl/l2s_registers.sv",
    "rtl/l2s_release_seq.sv",
    "rtl/l2s_ingress.sv",
    "rtl/l2s_issue.sv",
    "rtl/l2s_spine_merge.sv",
    "rtl/l2s_response_path.sv",
    "rtl/l2s_wb_arbiter.sv",
    "rtl/l2s_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2s_slice_tb",
    "files": [
      "tb/l2s_tb_pkg.sv",
      "tb/l2s_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=splits",
      "+test=release",
      "+test=walker",
      "+test=wblink",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=registers",
      "+test=random +case=random_a",
      "+test=random +case=random_b"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l2s_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "l2s_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/l2s_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
