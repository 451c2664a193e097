{
  "top": "gap_recovery",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/regfile_64x64.sv",
    "rtl/event_counter.sv",
    "rtl/issuer_buffer.sv",
    "rtl/heap_level.sv",
    "rtl/deadline_heap.sv",
    "rtl/request_issuer.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/feed_ingress.sv",
    "rtl/fill_ingress.sv",
    "rtl/channel_update.sv",
    "rtl/hold_buffer.sv",
    "rtl/output_merge.sv",
    "rtl/gap_recovery.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gap_recovery_tb",
    "files": [
      "tb/gap_recovery_tb_pkg.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/rewinder_model.sv",
      "tb/snapshot_sink.sv",
      "tb/ring_master.sv",
      "tb/traffic_tests.sv",
      "tb/gap_tests.sv",
      "tb/recovery_tests.sv",
      "tb/control_tests.sv",
      "tb/rule_tests.sv",
      "tb/gap_recovery_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=gaps",
      "+test=races",
      "+test=retries",
      "+test=hold",
      "+test=heap",
      "+test=stall",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gap_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_feed_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
