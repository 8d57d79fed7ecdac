{
  "top": "l2s_bank",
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
    "rtl/l2s_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2s_slice_tb",
    "files": [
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
      "rtl/l2s_slice.sv",
      "tb/l2s_tb_pkg.sv",
      "tb/l2s_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/l2s_bank.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
