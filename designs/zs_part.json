{
 "top": "zs_part",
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
  "rtl/zs_part.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "zs_core_tb",
  "files": [
   "rtl/zs_sync.v",
   "rtl/zs_reset_sync.v",
   "rtl/zs_sram_2p512x32.v",
   "rtl/zs_station.v",
   "rtl/zs_outbuf.v",
   "rtl/zs_merge.v",
   "rtl/zs_cfgbus.v",
   "rtl/zs_apb.v",
   "rtl/zs_calpipe.v",
   "rtl/zs_core.v",
   "tb/zs_model.sv",
   "tb/zs_core_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_part0",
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
   "+test=pedestal",
   "+test=damage,blockend",
   "+test=mask,hotmask"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/zs_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_2P_512x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/zs_part/config.mk",
  "sdc": [
   "constraints/zs_part_func.sdc"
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