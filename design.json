{
 "top": "zs_core",
 "files": [
  "rtl/zs_clock_gate.v",
  "rtl/zs_sram_1p256x48.v",
  "rtl/zs_sram_2p512x16.v",
  "rtl/zs_capture.v",
  "rtl/zs_pedestal.v",
  "rtl/zs_fir.v",
  "rtl/zs_baseline.v",
  "rtl/zs_cluster.v",
  "rtl/zs_readout.v",
  "rtl/zs_part_regs.v",
  "rtl/zs_part.v",
  "rtl/zs_sync.v",
  "rtl/zs_reset_sync.v",
  "rtl/zs_sram_2p512x32.v",
  "rtl/zs_station.v",
  "rtl/zs_outbuf.v",
  "rtl/zs_merge.v",
  "rtl/zs_cfgbus.v",
  "rtl/zs_apb.v",
  "rtl/zs_calpipe.v",
  "rtl/zs_core.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "pclk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "preset_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "zs_core_tb",
  "files": [
   "tb/zs_model.sv",
   "tb/zs_core_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=short",
   "+test=link",
   "+test=burst,hotspot",
   "+test=stall",
   "+test=commit,maskcommit",
   "+test=longframe",
   "+test=corereset,resetphase,apbreset,apbcut",
   "+test=resets",
   "+test=pedestal,headerwait",
   "+test=damage,blockend",
   "+test=mask,hotmask"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/zs_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_2P_512x16_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "zs_part"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/zs_core/config.mk",
  "sdc": [
   "constraints/zs_core_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}