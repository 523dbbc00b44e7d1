# ============================================================================
# route.tcl                       Global and detailed route, fill, extraction
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/timing.tcl
read_db $build/4_cts.odb
source $build/floorplan_data.tcl
set ::clock_tree_built 1
read_constraints
read_wire_values
set_dont_use $::env(KIT_DONT_USE)
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup %.1f ps (own registers %.1f ps), hold %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [own_setup_slack $corner] [worst_slack -min -corner $corner]]
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW)/route_layers.tcl
set started [clock seconds]
tee -file $reports/5_global_route.rpt {
  global_route -allow_congestion -verbose -congestion_report_file $reports/5_congestion.rpt
}
puts "route: global route [expr {[clock seconds] - $started}] s"
estimate_parasitics -global_routing
report_slack "route: global route"

set file [open $reports/5_global_route.rpt]
set groute [read $file]
close $file
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $groute]
if {![llength $totals]} {
  error "route: no congestion table in the global route log"
}
set overflow [lindex $totals end]
puts "route: global route overflow $overflow edges"

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# The tree stage balances the tiles against the top's registers on
# placement estimates. Global routes are no better a guide: they put the
# tiles' registers 15 to 23 ps before the top's at the slow corner, where
# extraction put them 0.5 ps after (run top-28), so the tree is left as it
# stands.
set block [ord::get_db_block]
global_route -start_incremental

# Setup and hold repaired once more on the global routes
keep_port_buffers 1
puts "route: clock nets held from repair: [hold_clock_nets 1]"
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
hold_clock_nets 0
keep_port_buffers 0
detailed_placement
global_connect
puts "cells on VDD_ME: [connect_me_rows]"
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "route: global route, repaired"
write_db $build/5_1_grt.odb

# The top is routed in full however far it is from closure, so that every
# open item is measured on the routed layout. Overflow and a miss of the
# top's own paths beyond a near miss are reported here, and the routed
# slack check judges the result against the pending list.
if {$overflow > 0} {
  puts "route: warning: detailed routing starts on $overflow overflowed edges"
}
if {[own_setup_slack slow] < -$::env(ROUTE_SETUP_MISS)} {
  puts "route: warning: the top's own paths miss setup by more than $::env(ROUTE_SETUP_MISS) ps"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
set started [clock seconds]
route_in_detail $reports/5_route_drc.rpt $::env(ROUTE_SECONDS)
puts "route: detailed route [expr {[clock seconds] - $started}] s"
set_thread_count $::env(PNR_THREADS)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers only: decap cells added after routing can break spacing to the
# wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
puts "cells on VDD_ME: [connect_me_rows]"
check_placement

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# Extraction refuses a layout with shorts. The routed results are still
# written, without parasitics, so that the GDS and sign-off show every
# fault; the timing of such a layout is open.
file delete -force $build/5_route.spef
if {[catch {extract_parasitics -ext_model_file $::env(KIT_RCX)} message]} {
  puts "route: warning: no parasitics: $message"
  set parasitics estimated
  estimate_parasitics -global_routing
} else {
  set parasitics extracted
  write_spef $build/5_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_route.spef
  }
}
report_stage 5_route
report_clock_balance $reports/5_route_clock.rpt
report_wire_length -net * -summary

# Summary for the routed slack check
set file [open $reports/5_route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set summary [open $reports/5_route.rpt w]
foreach {label value} [list \
    setup_slow_ps      [format %.1f [worst_slack -max -corner slow]] \
    setup_fast_ps      [format %.1f [worst_slack -max -corner fast]] \
    hold_slow_ps       [format %.1f [worst_slack -min -corner slow]] \
    hold_fast_ps       [format %.1f [worst_slack -min -corner fast]] \
    own_setup_slow_ps  [format %.1f [own_setup_slack slow]] \
    groute_overflow    $overflow \
    router_violations  $router_violations \
    wiring_faults      [wiring_faults] \
    parasitics         $parasitics] {
  puts $summary [format "%-18s %s" $label $value]
}
close $summary
puts [exec cat $reports/5_route.rpt]

write_db $build/5_route.odb
write_def $build/5_route.def
source $::env(TOP_FLOW)/scan.tcl
write_own_chains $build/5_route.def $build/scan_chains.txt
write_verilog $build/5_route.v
