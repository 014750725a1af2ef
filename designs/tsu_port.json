{
 "top": "tsu_port",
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
  "rtl/tsu_port.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk_cap",
   "period_ns": 1.2047,
   "target_ns": 1.2047
  }
 ],
 "reset": {
  "port": "rst_cap_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "hornbill_tsu_tb",
  "files": [
   "rtl/tsu_sync2.sv",
   "rtl/tsu_sram_stats.sv",
   "rtl/tsu_reset_sync.sv",
   "rtl/tsu_ahb.sv",
   "rtl/tsu_cfg_cdc.sv",
   "rtl/tsu_regs.sv",
   "rtl/tsu_ref_cdc.sv",
   "rtl/tsu_stats.sv",
   "rtl/tsu_status.sv",
   "rtl/hornbill_tsu.sv",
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
   "+test=epoch",
   "+test=eco",
   "+test=load_access",
   "+test=reset_write"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_port0"
 },
 "spec": "doc/plan.rst",
 "model": "model/tsu_model.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tsu_port/config.mk",
  "sdc": [
   "flow/tsu_port/func.sdc"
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
