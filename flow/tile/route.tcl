# ============================================================================
# route.tcl                       Global route, repair and detailed route
# ============================================================================

source flow/tile/common.tcl
read_views
read_db $tile_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6

set reports $tile_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------

tee -file $reports/5_global_route.rpt {
    global_route -congestion_report_file $reports/5_congestion.rpt -verbose
}
estimate_parasitics -global_routing

# The tree is balanced again on routed wires, which set its skew some
# 40 ps above the estimate of the tree stage
balance_clock_tree $env(CTS_MAX_SKEW)
estimate_parasitics -global_routing

# Port budgets again, from the mean arrival on global routes
read_constraints
set_propagated_clock [all_clocks]

# The engine inputs' hold delay waits for extracted wires: repaired on
# global routes it still overshot by 33 to 38 ps at the fast corner (runs
# tile-27 and tile-28), which the top pays in setup
set engine_inputs [get_ports -filter "direction == input" {n_* s_*}]
set_false_path -hold -from $engine_inputs

# Only the nets that the repairs touch are routed again. A full route
# after the repairs moved the tree's skew up by some 10 ps again.
global_route -start_incremental
raise_effort
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
puts "route: [buffer_bare_inputs] input pins given their buffer back"
puts "route: [adopt_new_cells] repair cells joined a VDD_ME region"
puts "route: dead logic removed: [remove_dead_logic]"
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "route: global route, $corner setup [format %.1f [worst_slack -max -corner $corner]] ps,\
          hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
write_db $tile_dir/5_1_grt.odb

# Detailed routing only on a global route without overflow and with a
# near miss of setup at most. The incremental route ends in an error on
# overflow, so the table of the full route is read.
set groute [read_file_or_empty $reports/5_global_route.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)} $groute -> h v overflow]} {
    error "route: no congestion table in the global route log"
}
if {$overflow > 0} { error "route: global route overflows on $overflow edges" }
if {[worst_slack -max -corner slow] < -$env(ROUTE_SETUP_MISS)} {
    error "route: setup misses by more than $env(ROUTE_SETUP_MISS) ps at global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
unset_path_exceptions -hold -from $engine_inputs

# Setup and hold once more on extracted wires, each round routed again.
# The port budgets count from the mean clock arrival, which the
# constraints fix when they are read: read again on extracted wires, so
# that the repair aims at the budgets that the final stage and sign-off
# time. Read once before routing, they left the final stage 8 ps under
# the repair's own figure (run tile-22).
extract_parasitics -ext_model_file $env(KIT_RCX)
read_constraints
set_propagated_clock [all_clocks]

# The repair's hold aim lies 8 ps above the stage's margin: the final stage read
# hold 4.6 ps under the repair's own figure at the engine inputs, and
# sign-off 2.8 ps under the final stage, in me_off (run tile-31).
repair_routed 20 [expr {$env(HOLD_MARGIN) + 8}] $env(KIT_RCX) $reports/5_route_drc.rpt
puts "route: [adopt_new_cells] routed repair cells joined a VDD_ME region"

connect_supplies
if {[check_supplies route]} { error "route: cells on the wrong supply or region" }
if {[check_groups route]} { error "route: cells in the wrong group" }
if {[check_scan_chains] != 4} { error "route: scan chains not whole" }

write_db $tile_dir/5_route.odb
