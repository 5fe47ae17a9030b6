{
 "top": "zs_part",
 "files": [
  "build/eco/src/rtl/zs_clock_gate.v",
  "build/eco/src/rtl/zs_sram_1p256x48.v",
  "build/eco/src/rtl/zs_sram_2p512x16.v",
  "build/eco/src/rtl/zs_capture.v",
  "build/eco/src/rtl/zs_pedestal.v",
  "build/eco/src/rtl/zs_fir.v",
  "build/eco/src/rtl/zs_baseline.v",
  "build/eco/src/rtl/zs_cluster.v",
  "build/eco/src/rtl/zs_readout.v",
  "build/eco/src/rtl/zs_part_regs.v",
  "build/eco/src/rtl/zs_part.v"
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
   "build/eco/src/rtl/zs_sync.v",
   "build/eco/src/rtl/zs_reset_sync.v",
   "build/eco/src/rtl/zs_sram_2p512x32.v",
   "build/eco/src/rtl/zs_station.v",
   "build/eco/src/rtl/zs_outbuf.v",
   "build/eco/src/rtl/zs_merge.v",
   "build/eco/src/rtl/zs_cfgbus.v",
   "build/eco/src/rtl/zs_apb.v",
   "build/eco/src/rtl/zs_calpipe.v",
   "build/eco/src/rtl/zs_core.v",
   "build/eco/src/tb/zs_model.sv",
   "build/eco/src/tb/zs_core_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=short",
   "+test=link",
   "+test=burst",
   "+test=stall",
   "+test=commit",
   "+test=longframe",
   "+test=corereset,apbreset",
   "+test=resets",
   "+test=pedestal",
   "+test=damage",
   "+test=mask,hotmask"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/tb/zs_model.sv",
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
