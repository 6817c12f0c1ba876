{
 "top": "viola_hpr",
 "files": [
  "rtl/hpr_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_32x46.sv",
  "rtl/hpr_port_slice.sv",
  "rtl/hpr_ingress.sv",
  "rtl/hpr_tree_keys.sv",
  "rtl/hpr_search.sv",
  "rtl/hpr_range.sv",
  "rtl/hpr_update.sv",
  "rtl/hpr_elastic.sv",
  "rtl/hpr_state.sv",
  "rtl/hpr_builder.sv",
  "rtl/hpr_egress.sv",
  "rtl/hpr_config.sv",
  "rtl/hpr_ahb.sv",
  "rtl/viola_hpr.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6897,
   "target_ns": 0.6897
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "scan_clk0",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk1",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk2",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk3",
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
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "viola_hpr_tb",
  "files": [
   "model/hpr_model_pkg.sv",
   "tb/hpr_bench_pkg.sv",
   "tb/viola_hpr_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=protocol",
   "+test=random +seed=1",
   "+test=collide",
   "+test=backpressure",
   "+test=ahb",
   "+test=reset_core",
   "+test=reset_ahb",
   "+test=reset_both",
   "+test=workload",
   "+test=latency",
   "+test=shift",
   "+test=tree"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/hpr_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeram_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "requests_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
