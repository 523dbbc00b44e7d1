{
 "top": "ring_tile",
 "files": [
  "rtl/ring_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/credit_bank.sv",
  "rtl/credit_stop.sv",
  "rtl/ctl_stage.sv",
  "rtl/egress_queue.sv",
  "rtl/eject_queue.sv",
  "rtl/engine_port.sv",
  "rtl/insert_queue.sv",
  "rtl/iso_clamp.sv",
  "rtl/me_domain.sv",
  "rtl/msg_fifo.sv",
  "rtl/pair_select.sv",
  "rtl/nn_regfile.sv",
  "rtl/ring_stop.sv",
  "rtl/ring_tile.sv",
  "rtl/scoreboard.sv",
  "rtl/spill_state.sv",
  "rtl/tbus_stage.sv",
  "rtl/xbar.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  }
 ],
 "reset": null,
 "bench": {
  "top": "ring_tb",
  "files": [
   "rtl/ring_pkg.sv",
   "rtl/axi_slave.sv",
   "rtl/clk_div.sv",
   "rtl/event_counters.sv",
   "rtl/power_seq.sv",
   "rtl/ring_master.sv",
   "rtl/ring_regs.sv",
   "rtl/ring_top.sv",
   "rtl/round_robin.sv",
   "rtl/spill_agent.sv",
   "rtl/sram_256x128.sv",
   "rtl/sram_256x32.sv",
   "rtl/sram_port_reg.sv",
   "rtl/sync_2ff.sv",
   "rtl/west_end.sv",
   "tb/ring_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "plusargs": [
   "+test=workload",
   "+test=order",
   "+test=fairness",
   "+test=spill_pause",
   "+test=errors",
   "+test=spill_return",
   "+test=resets",
   "+test=power",
   "+test=nn",
   "+test=scoreboard",
   "+test=axi"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_tile_0"
 },
 "spec": "doc/interface.rst",
 "model": "model/ring_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/tile.mk",
  "sdc": [
   "constraints/ring_tile.sdc"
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
