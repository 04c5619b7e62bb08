{
 "top": "epazote_ibc",
 "files": [
  "build/epazote_ibc_tall/src/rtl/ibc_clock_gate.v",
  "build/epazote_ibc_tall/src/rtl/ibc_sync.v",
  "build/epazote_ibc_tall/src/rtl/ibc_reset_sync.v",
  "build/epazote_ibc_tall/src/rtl/ibc_window_bank.v",
  "build/epazote_ibc_tall/src/rtl/ibc_source_ram.v",
  "build/epazote_ibc_tall/src/rtl/ibc_vector_check.v",
  "build/epazote_ibc_tall/src/rtl/ibc_seed_intake.v",
  "build/epazote_ibc_tall/src/rtl/ibc_recon_window.v",
  "build/epazote_ibc_tall/src/rtl/ibc_source_buffer.v",
  "build/epazote_ibc_tall/src/rtl/ibc_satd_lane.v",
  "build/epazote_ibc_tall/src/rtl/ibc_step_rate.v",
  "build/epazote_ibc_tall/src/rtl/ibc_step_compare.v",
  "build/epazote_ibc_tall/src/rtl/ibc_step_queue.v",
  "build/epazote_ibc_tall/src/rtl/ibc_step_control.v",
  "build/epazote_ibc_tall/src/rtl/ibc_stall_control.v",
  "build/epazote_ibc_tall/src/rtl/ibc_ring_frame.v",
  "build/epazote_ibc_tall/src/rtl/ibc_ring_core.v",
  "build/epazote_ibc_tall/src/rtl/ibc_ring_node.v",
  "build/epazote_ibc_tall/src/rtl/epazote_ibc.v"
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
   "build/epazote_ibc_tall/src/tb/epazote_ibc_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/epazote_ibc_tall/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=stalls +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=texture +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=ring +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=core_resets +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=ring_resets +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=traffic_resets +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=keep_duplicates +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=window_map +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=tile_edges +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=pointer_steps +cases=build/epazote_ibc_tall/src/tests/cases/",
   "+test=stall_lengths +cases=build/epazote_ibc_tall/src/tests/cases/"
  ]
 },
 "spec": "build/epazote_ibc_tall/src/doc/specification.rst",
 "model": "build/epazote_ibc_tall/src/model/ibc_model.py",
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
