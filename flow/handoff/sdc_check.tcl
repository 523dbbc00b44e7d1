# ============================================================================
# sdc_check.tcl                   Constraints of one mode on the final netlist
# ============================================================================

# Every object that the file names must be found: the make rule fails the
# run on any warning of an object not found.
source flow/handoff/common.tcl
set mode $::env(HANDOFF_MODE)
read_views
read_verilog $handoff/$level.v
link_design $level
read_sdc $handoff/${level}_$mode.sdc
puts "sdc read-back $level $mode: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs,\
  [llength [all_outputs]] outputs"
