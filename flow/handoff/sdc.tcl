# ============================================================================
# sdc.tcl                         Constraints of one mode, resolved
# ============================================================================

# The port budgets count from the mean clock arrival at the registers,
# which the routed layout and its parasitics fix: the written file names
# the register whose arrival they count from.
source flow/handoff/common.tcl
read_views
read_routed

set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/${level}_$mode.sdc
puts "handoff: $level $mode: [llength [all_clocks]] clocks written"
