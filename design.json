{
 "top": "rss",
 "files": [
  "rtl/rss_sync.sv",
  "rtl/rss_reset_sync.sv",
  "rtl/rss_clock_mux.sv",
  "rtl/rss_clock_gate.sv",
  "rtl/rss_sram_256x256.sv",
  "rtl/rss_sram_64x256.sv",
  "rtl/rss_sram_256x64.sv",
  "rtl/rss_async_fifo.sv",
  "rtl/rss_skid_buffer.sv",
  "rtl/rss_crossing_phase.sv",
  "rtl/rss_axi_master.sv",
  "rtl/rss_regs.sv",
  "rtl/rss_core_config.sv",
  "rtl/rss_counters.sv",
  "rtl/rss_alloc.sv",
  "rtl/rss_queue_table.sv",
  "rtl/rss_ingress.sv",
  "rtl/rss_pool.sv",
  "rtl/rss_egress.sv",
  "rtl/rss_sched.sv",
  "rtl/rss_prefetch.sv",
  "rtl/rss_node_cache.sv",
  "rtl/rss_spill.sv",
  "rtl/rss.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  },
  {
   "port": "cfg_clk",
   "period_ns": 2.353,
   "target_ns": 2.353
  },
  {
   "port": "noc_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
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
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "noc_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rss_tb",
  "files": [
   "tb/models/fakeram7_256x256.v",
   "tb/models/fakeram7_64x256.v",
   "tb/models/fakeram_256x64.v",
   "tb/models/ICGx1_ASAP7_75t_R.v",
   "tb/models/INVx2_ASAP7_75t_R.v",
   "tb/models/AO22x2_ASAP7_75t_R.v",
   "tb/rss_tb_pkg.sv",
   "tb/rss_tb_axi_memory.sv",
   "tb/rss_tb_axil_master.sv",
   "tb/rss_tb_ray_source.sv",
   "tb/rss_tb_scoreboard.sv",
   "tb/rss_tb_traversal.sv",
   "tb/rss_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=peak",
   "+test=spill",
   "+test=node",
   "+test=backpressure",
   "+test=errors",
   "+test=registers",
   "+test=resets",
   "+test=crossings",
   "+test=review",
   "+test=fetches",
   "+test=stops"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/rss_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram7_64x256",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/rss_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_out_rate_permille",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}