{
 "top": "pce",
 "files": [
  "rtl/pce.v",
  "rtl/pce_spine.v",
  "rtl/pce_req_rx.v",
  "rtl/pce_walker.v",
  "rtl/pce_lookup.v",
  "rtl/pce_miss_arb.v",
  "rtl/pce_fill_dist.v",
  "rtl/pce_cpl.v",
  "rtl/pce_lane.v",
  "rtl/pce_lane_rx.v",
  "rtl/pce_tracker.v",
  "rtl/pce_quad_sched.v",
  "rtl/pce_stage.v",
  "rtl/pce_sram_64x256.v",
  "rtl/pce_clock_gate.v"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pce_tb",
  "files": [
   "tb/pce_random.sv",
   "tb/pce_ref_model.sv",
   "tb/pce_quad_model.sv",
   "tb/pce_mesh_model.sv",
   "tb/pce_tag_model.sv",
   "tb/pce_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 11,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=hazards",
   "+test=hazards +seed=2",
   "+test=fill_busy",
   "+test=errors",
   "+test=credits",
   "+test=reset +verilator+rand+reset+2",
   "+test=reset +seed=2",
   "+test=mix +seed=1",
   "+test=mix +seed=2",
   "+test=mix +seed=3"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/pce_ref_model.sv",
 "macros": [
  "fakeram7_64x256",
  "pce_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pce/config.mk",
  "sdc": [
   "constraints/pce_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_hit_lines_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
