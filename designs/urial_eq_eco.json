{
 "top": "urial_eq",
 "files": [
  "build/eco/src/rtl/eq_sync.v",
  "build/eco/src/rtl/eq_reset_sync.v",
  "build/eco/src/rtl/eq_clock_gate.v",
  "build/eco/src/rtl/eq_sram.v",
  "build/eco/src/rtl/eq_unpacker.v",
  "build/eco/src/rtl/eq_correction.v",
  "build/eco/src/rtl/eq_fir.v",
  "build/eco/src/rtl/eq_round.v",
  "build/eco/src/rtl/eq_channel.v",
  "build/eco/src/rtl/eq_scheduler.v",
  "build/eco/src/rtl/eq_merge.v",
  "build/eco/src/rtl/eq_apb_regs.v",
  "build/eco/src/rtl/eq_mbist.v",
  "build/eco/src/rtl/urial_eq.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 6.25,
   "target_ns": 6.25
  },
  {
   "port": "apb_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "urial_eq_tb",
  "files": [
   "build/eco/src/tb/urial_eq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +period_ns=6.25",
   "+test=one_channel +period_ns=6.25",
   "+test=idle +period_ns=6.25",
   "+test=latency +period_ns=6.25",
   "+test=backpressure +period_ns=6.25",
   "+test=registers +period_ns=6.25",
   "+test=resets +period_ns=6.25",
   "+test=bist +period_ns=6.25",
   "+test=whole_segments +period_ns=6.25",
   "+test=vectors +period_ns=6.25",
   "+test=random +seed=1 +period_ns=6.25",
   "+test=range +period_ns=6.25"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/src/model/urial_eq_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "eq_channel"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/urial_eq/settings.mk",
  "sdc": [
   "constraints/urial_eq.sdc"
  ]
 },
 "goal": {
  "figure": "bench_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
