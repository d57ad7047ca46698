{
 "top": "rbr_switch",
 "files": [
  "rtl/rbr_pkg.sv",
  "rtl/rbr_clock_gate.sv",
  "rtl/rbr_switch_credits.sv",
  "rtl/rbr_switch_arbiter.sv",
  "rtl/rbr_switch_swap.sv",
  "rtl/rbr_switch_crossbar.sv",
  "rtl/rbr_switch.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "whitney_rbr_tb",
  "files": [
   "rtl/rbr_sram_64x64_2p.sv",
   "rtl/rbr_secded_syndrome.sv",
   "rtl/rbr_secded_correct.sv",
   "rtl/rbr_port_decode.sv",
   "rtl/rbr_port_pass.sv",
   "rtl/rbr_port_observer.sv",
   "rtl/rbr_port_guarantee.sv",
   "rtl/rbr_port_queue.sv",
   "rtl/rbr_port_head.sv",
   "rtl/rbr_port.sv",
   "rtl/rbr_eject_station.sv",
   "rtl/rbr_regs.sv",
   "rtl/rbr_event_counters.sv",
   "rtl/rbr_config_copy.sv",
   "rtl/whitney_rbr.sv",
   "tb/rbr_tb_pkg.sv",
   "tb/whitney_rbr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=single_class",
   "+test=full_swap",
   "+test=reset",
   "+test=observer",
   "+test=errors",
   "+test=ahb",
   "+test=por",
   "+test=guarantee",
   "+test=protocol",
   "+test=stress"
  ],
  "instance": "dut.u_switch"
 },
 "spec": "doc/interface.rst",
 "model": "model/rbr_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/rbr_switch_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}