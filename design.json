{
 "top": "ring_top",
 "files": [
  "rtl/ring_pkg.sv",
  "rtl/axi_slave.sv",
  "rtl/clk_div.sv",
  "rtl/clock_gate.sv",
  "rtl/credit_bank.sv",
  "rtl/credit_stop.sv",
  "rtl/ctl_stage.sv",
  "rtl/egress_queue.sv",
  "rtl/eject_queue.sv",
  "rtl/engine_port.sv",
  "rtl/event_counters.sv",
  "rtl/insert_queue.sv",
  "rtl/iso_clamp.sv",
  "rtl/me_domain.sv",
  "rtl/msg_fifo.sv",
  "rtl/pair_select.sv",
  "rtl/nn_regfile.sv",
  "rtl/power_seq.sv",
  "rtl/ring_master.sv",
  "rtl/ring_regs.sv",
  "rtl/ring_stop.sv",
  "rtl/ring_tile.sv",
  "rtl/ring_top.sv",
  "rtl/round_robin.sv",
  "rtl/scoreboard.sv",
  "rtl/spill_agent.sv",
  "rtl/spill_state.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_port_reg.sv",
  "rtl/sync_2ff.sv",
  "rtl/tbus_stage.sv",
  "rtl/west_end.sv",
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
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "s_axi_aresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "ring_tb",
  "files": [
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
   "+test=axi",
   "+test=agent"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/ring_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "ring_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/ring_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_hop_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
