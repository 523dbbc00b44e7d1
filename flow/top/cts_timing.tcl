# ============================================================================
# cts_timing.tcl                  Timing after the clock tree, both corners
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/timing.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
read_wire_values
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M5-M7
estimate_parasitics -placement

set reports $build/reports
report_stage 4_cts
