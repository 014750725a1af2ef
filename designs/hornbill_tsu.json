{
 "top": "hornbill_tsu",
 "files": [
  "rtl/tsu_pkg.sv",
  "rtl/tsu_clkgate.sv",
  "rtl/tsu_sram_hist.sv",
  "rtl/tsu_time.sv",
  "rtl/tsu_servo.sv",
  "rtl/tsu_hist.sv",
  "rtl/tsu_corr.sv",
  "rtl/tsu_resq.sv",
  "rtl/tsu_port_regs.sv",
  "rtl/tsu_port.sv",
  "rtl/tsu_sync2.sv",
  "rtl/tsu_sram_stats.sv",
  "rtl/tsu_reset_sync.sv",
  "rtl/tsu_ahb.sv",
  "rtl/tsu_cfg_cdc.sv",
  "rtl/tsu_regs.sv",
  "rtl/tsu_ref_cdc.sv",
  "rtl/tsu_stats.sv",
  "rtl/tsu_status.sv",
  "rtl/hornbill_tsu.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk_cap",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  },
  {
   "port": "clk_ahb",
   "period_ns": 2.5,
   "target_ns": 2.5
  },
  {
   "port": "clk_ref",
   "period_ns": 6.4,
   "target_ns": 6.4
  }
 ],
 "reset": {
  "port": "rst_cap_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ahb_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ref_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hornbill_tsu_tb",
  "files": [
   "tb/hornbill_tsu_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=tx_exact",
   "+test=servo",
   "+test=holdover",
   "+test=stats",
   "+test=ahb",
   "+test=resets",
   "+test=reset_write",
   "+test=epoch",
   "+test=eco",
   "+test=load_access"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/tsu_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "tsu_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/hornbill_tsu/config.mk",
  "sdc": [
   "flow/hornbill_tsu/func.sdc"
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
