rtl/ring_pkg.sv
rtl/axi_slave.sv
rtl/clk_div.sv
rtl/clock_gate.sv
rtl/credit_bank.sv
rtl/credit_stop.sv
rtl/ctl_stage.sv
rtl/egress_queue.sv
rtl/eject_queue.sv
rtl/engine_port.sv
rtl/event_counters.sv
rtl/insert_queue.sv
rtl/iso_clamp.sv
rtl/me_domain.sv
rtl/msg_fifo.sv
rtl/nn_regfile.sv
rtl/power_seq.sv
rtl/ring_master.sv
rtl/ring_regs.sv
rtl/ring_stop.sv
rtl/ring_tile.sv
rtl/ring_top.sv
rtl/round_robin.sv
rtl/scoreboard.sv
rtl/pair_select.sv
rtl/spill_agent.sv
rtl/spill_state.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/sram_port_reg.sv
rtl/sync_2ff.sv
rtl/tbus_stage.sv
rtl/west_end.sv
rtl/xbar.sv
tb/models/AND2x2_ASAP7_75t_L.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/ring_tb.sv
