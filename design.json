{
  "top": "epazote_ibc",
  "files": [
    "rtl/ibc_clock_gate.v",
    "rtl/ibc_sync.v",
    "rtl/ibc_reset_sync.v",
    "rtl/ibc_window_bank.v",
    "rtl/ibc_source_ram.v",
    "rtl/ibc_vector_check.v",
    "rtl/ibc_seed_intake.v",
    "rtl/ibc_recon_window.v",
    "rtl/ibc_source_buffer.v",
    "rtl/ibc_satd_lane.v",
    "rtl/ibc_step_rate.v",
    "rtl/ibc_step_compare.v",
    "rtl/ibc_step_queue.v",
    "rtl/ibc_step_control.v",
    "rtl/ibc_stall_control.v",
    "rtl/ibc_ring_frame.v",
    "rtl/ibc_ring_core.v",
    "rtl/ibc_ring_node.v",
    "rtl/epazote_ibc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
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
    "top": "epazote_ibc_tb",
    "files": [
      "tb/epazote_ibc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=texture",
      "+test=ring",
      "+test=core_resets",
      "+test=ring_resets",
      "+test=traffic_resets",
      "+test=turnaround",
      "+test=window_map",
      "+test=tile_edges",
      "+test=pointer",
      "+test=stall_lengths"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/epazote_ibc.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
