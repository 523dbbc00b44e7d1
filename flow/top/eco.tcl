# ============================================================================
# eco.tcl                         Hold buffers off setup paths, routed top
# ============================================================================

# The route stage repairs hold with both corners in one session, where the
# divided AXI clock takes the slow corner's latency up to its divider at
# the fast corner too. Its hold buffers on clk-to-aclk paths then answer a
# miss that the fast corner alone does not have, and cost setup at the slow
# one. Each corner is judged here in a session of its own: the slow one
# lists the hold buffers on paths short of the setup margin, the fast one
# removes those that its own hold slack can spare and routes the nets
# again, and a last slow session reports the result.

source $::env(TOP_FLOW)/read.tcl
source $build/floorplan_data.tcl
set ::clock_tree_built 1

set step     $::env(ECO_STEP)
set reports  $build/reports
set listing  $build/eco_hold_buffers.txt
set database [expr {$step eq "report" ? "5_eco" : "5_route"}]
file mkdir $reports

read_db $build/$database.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/$database.spef

# Timing figures of the session's corner, for the routed slack check
proc write_figures {path corner} {
  set file [open $path w]
  puts $file [format "%-18s %.1f" setup_${corner}_ps [worst_slack -max]]
  puts $file [format "%-18s %.1f" hold_${corner}_ps [worst_slack -min]]
  close $file
}

# Early arrival at a pin, from report_arrival
proc early_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\) r ([-\d.]+):} $text -> early]} {
    error "eco: no arrival at [get_full_name $pin]"
  }
  return $early
}

# Worst hold slack of the paths through a pin
proc hold_through {pin} {
  set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "eco: no hold path through [get_full_name $pin]" }
  expr {[[lindex $paths 0] slack] * 1e12}
}

# ----------------------------------------------------------------------------
# Slow corner: hold buffers on paths short of the setup margin
# ----------------------------------------------------------------------------

if {$step eq "select"} {
  set margin [expr {double($::env(ECO_SETUP_MARGIN))}]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set found [dict create]
  foreach path_end $paths {
    set slack [expr {[$path_end slack] * 1e12}]
    set end [get_full_name [$path_end pin]]
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      if {![regexp {^hold\d+$} [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] [list $end [format %.1f $slack]]
    }
  }
  set file [open $listing w]
  dict for {name info} $found {
    puts $file "$name [join $info { }]"
  }
  close $file
  puts "eco: [llength $paths] ends within $margin ps of setup, [dict size $found] hold buffers on them"
  write_figures $reports/5_eco_before_slow.rpt slow
  exit
}

# ----------------------------------------------------------------------------
# Fast corner: remove the buffers that hold can spare, then route
# ----------------------------------------------------------------------------

if {$step eq "apply"} {
  set hold_floor [expr {double($::env(HOLD_MARGIN)) + double($::env(ECO_HOLD_GUARD))}]
  set block [ord::get_db_block]
  write_figures $reports/5_eco_before_fast.rpt fast

  # Buffers on one setup path sit in series: each one removed takes its
  # delay from the hold slack of the others on that path.
  set spent [dict create]
  set removed {}
  set nets {}
  set file [open $listing]
  while {[gets $file line] >= 0} {
    lassign $line name end setup
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the database" }
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set hold [hold_through $output]
    set delay [expr {[early_arrival $output] - [early_arrival $input]}]
    set before [expr {[dict exists $spent $end] ? [dict get $spent $end] : 0.0}]
    set left [expr {$hold - $before - $delay}]
    if {$left < $hold_floor} {
      puts [format "eco: %s kept, hold %.1f ps less %.1f ps would leave %.1f ps (setup %s ps at %s)" \
        $name $hold [expr {$before + $delay}] $left $setup $end]
      continue
    }
    dict set spent $end [expr {$before + $delay}]
    lappend removed $name
    foreach term {A Y} {
      lappend nets [[[$inst findITerm $term] getNet] getName]
    }
    puts [format "eco: %s removed, hold %.1f ps less %.1f ps leaves %.1f ps (setup %s ps at %s)" \
      $name $hold [expr {$before + $delay}] $left $setup $end]
  }
  close $file
  puts "eco: [llength $removed] hold buffers removed"

  source $::env(TOP_FLOW)/route_layers.tcl
  global_route -start_incremental
  # remove_buffers with no argument strips every buffer, the tree too
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental

  set_thread_count $::env(ROUTE_THREADS)
  route_in_detail $reports/5_eco_drc.rpt $::env(ROUTE_SECONDS)
  set_thread_count $::env(PNR_THREADS)

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  puts "cells on VDD_ME: [connect_me_rows]"
  check_placement

  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $build/5_eco.spef
  read_spef $build/5_eco.spef
  write_figures $reports/5_eco_fast.rpt fast
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/5_eco_hold_ends.rpt

  set file [open $reports/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set file [open $reports/5_eco_fast.rpt a]
  puts $file [format "%-18s %s" router_violations $violations]
  puts $file [format "%-18s %s" wiring_faults [wiring_faults]]
  puts $file [format "%-18s %s" hold_buffers_removed [llength $removed]]
  close $file

  write_db $build/5_eco.odb
  write_def $build/5_eco.def
  source $::env(TOP_FLOW)/scan.tcl
  write_own_chains $build/5_eco.def $build/scan_chains.txt
  write_verilog $build/5_eco.v
  exit
}

# ----------------------------------------------------------------------------
# Slow corner: the result
# ----------------------------------------------------------------------------

if {$step eq "report"} {
  write_figures $reports/5_eco_slow.rpt slow
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/5_eco_setup_ends.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} \
    -digits 1 > $reports/5_eco_setup_paths.rpt
  exit
}

error "eco: unknown step $step"
