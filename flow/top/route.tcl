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
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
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

extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
report_stage 5_route
report_clock_balance $reports/5_route_clock.rpt
report_wire_length -net * -summary

write_db $build/5_route.odb
write_def $build/5_route.def
source $::env(TOP_FLOW)/scan.tcl
write_own_chains $build/5_route.def $build/scan_chains.txt
write_verilog $build/5_route.v
