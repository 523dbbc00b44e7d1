# ============================================================================
# flat_timing.tcl                 Top and tile netlists timed as one
# ============================================================================

# One mode and one corner a session: with several corners loaded, the
# latency of a generated clock mixes them.
set out $env(FLAT_OUT)
set mode $env(FLAT_MODE)
file mkdir $out

# ----------------------------------------------------------------------------
# Views of the corner and the two netlists
# ----------------------------------------------------------------------------

foreach lib $env(FLAT_LIBS) {
  read_liberty $lib
}

# Every instance of ring_tile binds to the tile's routed netlist, not to its
# timing view
read_verilog $env(FLAT_TILE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design ring_top

set tiles [get_cells -filter "ref_name == ring_tile" *]
if {![llength $tiles]} {
  error "flat_timing: no ring_tile instance in $env(FLAT_TOP_NETLIST)"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top goes first. A tile's SPEF read under its instance then adds each
# port net to the top's net at the instance pin, while reading the top's
# SPEF afterwards replaces every boundary net by the top's part alone.
proc read_parasitics {tiles} {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
}

read_parasitics $tiles

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only once the tree is marked as built.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so shift leaves test_mode free. Besides the gates' SE pins it
# reaches a few reset and clamp gates, which are then timed both ways.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# The SDC's output loads delete the parasitics of the top's port nets, so
# both levels are read again in the same order.
read_parasitics $tiles

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set summary [open $out/summary.txt w]
puts $summary [format "%-22s %s" mode $mode]
puts $summary [format "%-22s %s" corner $env(FLAT_CORNER)]
puts $summary [format "%-22s %s" tiles [llength $tiles]]
puts $summary [format "%-22s %s" top_spef [expr {$env(FLAT_TOP_SPEF) eq "" ? "none" : $env(FLAT_TOP_SPEF)}]]
foreach {check side} {setup max hold min} {
  puts $summary [format "%-22s %.1f" ${check}_wns_ps [worst_slack -$side]]
  puts $summary [format "%-22s %.1f" ${check}_tns_ps [total_negative_slack -$side]]
  puts $summary [format "%-22s %d" ${check}_failing_ends [sta::endpoint_violation_count $side]]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_paths.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $out/hold_ends.rpt
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# ----------------------------------------------------------------------------
# Clock arrival at the registers and clock-pin slew
# ----------------------------------------------------------------------------

# Arrival of the rising edge at each register of the main clock, midway
# between early and late, grouped by tile instance; the top's group holds
# its own registers without SRAMs and clock gates. Registers behind a clock
# gate that the mode holds shut have no arrival.
set main_clock [expr {$mode eq "shift" ? "scan_clk" : "clk"}]
set groups [dict create]
set stopped 0
foreach pin [all_registers -rise_clock $main_clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(fakeram|ICG)} $ref]} continue
  set group [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "top"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || abs($early) > 1e9 || abs($late) > 1e9} {
    incr stopped
    continue
  }
  dict lappend groups $group [expr {($early + $late) / 2.0}]
}
puts $summary [format "%-22s %s" main_clock $main_clock]
puts $summary [format "%-22s %d" stopped_registers $stopped]
foreach group [lsort -dictionary [dict keys $groups]] {
  set values [dict get $groups $group]
  puts $summary [format "%-22s %d %.1f %.1f %.1f" arrival_$group [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A hierarchical pin has no arrival of its own, so each tile's clock is
# taken at the output of the top's cell that drives its clock pin.
foreach tile $tiles {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $tile]/clk]] \
    -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "flat_timing: no single driver of [get_full_name $tile]/clk"
  }
  set early [get_property $driver arrival_min_rise]
  set late [get_property $driver arrival_max_rise]
  puts $summary [format "%-22s %.1f %s" clock_driver_[get_full_name $tile] [expr {($early + $late) / 2.0}] \
    [get_full_name $driver]]
}

# Worst slew at the clock pin of any register or SRAM, of every clock
set worst_slew 0.0
set worst_pin none
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $summary [format "%-22s %.1f %s" clock_pin_slew_ps $worst_slew $worst_pin]
close $summary
