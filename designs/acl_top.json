{
  "top": "acl_top",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_priority_encoder.sv",
    "rtl/acl_root_ram.sv",
    "rtl/acl_bitmap_ram.sv",
    "rtl/acl_root_compare.sv",
    "rtl/acl_root_walk.sv",
    "rtl/acl_key_intake.sv",
    "rtl/acl_slot_table.sv",
    "rtl/acl_issue_scheduler.sv",
    "rtl/acl_response_unit.sv",
    "rtl/acl_context_table.sv",
    "rtl/acl_bitmap_merge.sv",
    "rtl/acl_slice.sv",
    "rtl/acl_sync.sv",
    "rtl/acl_reset_sync.sv",
    "rtl/acl_round_robin.sv",
    "rtl/acl_saturating_counter.sv",
    "rtl/acl_skid_buffer.sv",
    "rtl/acl_order_fifo.sv",
    "rtl/acl_key_dispatch.sv",
    "rtl/acl_result_merge.sv",
    "rtl/acl_request_arbiter.sv",
    "rtl/acl_response_crossbar.sv",
    "rtl/acl_apb_slave.sv",
    "rtl/acl_config.sv",
    "rtl/acl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "acl_tb",
    "files": [
      "tb/acl_model.sv",
      "tb/acl_stimulus.sv",
      "tb/acl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=portmap",
      "+test=samefield",
      "+test=dport",
      "+test=switch",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=bank_limit",
      "+test=errors",
      "+test=root_write"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/acl_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "acl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_key_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
