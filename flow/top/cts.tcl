# ============================================================================
# clock_tree.tcl                  Clock trunk and balanced tree to the tiles
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
read_db $build/3_place.odb
source $build/floorplan_data.tcl
read_sdc $::env(TOP_SDC)
read_wire_values

set block  [ord::get_db_block]
set unit   [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer BUFx16f_ASAP7_75t_SL
set repeat 100.0

# One placed, fixed clock buffer driving a new net
proc clock_buffer {name x y input} {
  global block unit buffer
  make_instance $name $buffer
  make_net ${name}_out
  connect_pin $input $name/A
  connect_pin ${name}_out $name/Y
  set inst [$block findInst $name]
  set site_x [expr {round(round($x / 0.054) * 0.054 * $unit)}]
  set site_y [expr {round(floor($y / 0.27) * 0.27 * $unit)}]
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
  return ${name}_out
}

# Buffer at x1, with repeaters on the way from x0, none further than repeat
proc clock_branch {name x0 x1 y input} {
  global repeat
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $repeat)))}]
  set net $input
  for {set i 1} {$i < $stages} {incr i} {
    set net [clock_buffer ${name}_r$i [expr {$x0 + ($x1 - $x0) * $i / $stages}] $y $net]
  }
  return [clock_buffer $name $x1 $y $net]
}

# ----------------------------------------------------------------------------
# Tile sinks off the port net
# ----------------------------------------------------------------------------

set clock_net [get_nets -of_objects [get_ports clk]]
set tile_pins {}
foreach k {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_tile_$k/clk]
  disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
  lappend tile_pins $pin
}

# ----------------------------------------------------------------------------
# Trunk from the west edge to the middle of the row
# ----------------------------------------------------------------------------

set net [clock_buffer clk_trunk_0 0.5 $trunk_y [get_full_name $clock_net]]
set net [clock_branch clk_root 0.5 $clock_root $trunk_y $net]

# ----------------------------------------------------------------------------
# Balanced tree: two, four, then eight leaves over the channels
# ----------------------------------------------------------------------------

set parents [list $clock_root $net]
foreach level $clock_levels depth {1 2 3} {
  set nodes {}
  set index 0
  foreach x $level {
    lassign [lrange $parents [expr {($index / 2) * 2}] [expr {($index / 2) * 2 + 1}]] parent_x input
    lappend nodes $x [clock_branch clk_tree_${depth}_$index $parent_x $x $trunk_y $input]
    incr index
  }
  set parents $nodes
}
foreach k {0 1 2 3 4 5 6 7} {
  connect_pin [lindex $parents [expr {$k * 2 + 1}]] [lindex $tile_pins $k]
}

# ----------------------------------------------------------------------------
# Register tap
# ----------------------------------------------------------------------------

# The top's registers, clock gates and SRAMs hang on a tap of tile 0's leaf,
# so that their tree starts at the tiles' latency. The tree below the tap is
# built by the tree builder later, with the SRAM clock pins joined after it.
set tap_net [clock_buffer clk_register_tap [expr {$west_width - 4.0}] $trunk_y [lindex $parents 1]]
set port_net [$block findNet [get_full_name $clock_net]]
set tap [$block findNet $tap_net]
set moved 0
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] eq "clk_trunk_0"} continue
  $iterm disconnect
  $iterm connect $tap
  incr moved
}
puts "register tap sinks: $moved"

# ----------------------------------------------------------------------------
# Tile arrivals
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin $tile_pins {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / 8.0}]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set tap_arrival [get_property [get_pins clk_register_tap/A] arrival_max_rise]
set report [open $build/reports/4_clock_tiles.rpt w]
foreach k {0 1 2 3 4 5 6 7} {
  puts $report [format "u_tile_%d/clk  %7.1f ps  %+6.1f ps from the mean" $k [lindex $arrivals $k] \
    [expr {[lindex $arrivals $k] - $mean}]]
}
puts $report [format "mean %.1f ps, spread %.1f ps" $mean $spread]
puts $report [format "register tap input %.1f ps" $tap_arrival]
close $report
puts [format "tile clock arrival: mean %.1f ps, spread %.1f ps" $mean $spread]
if {abs([lindex $arrivals 0] - $mean) > 30 || abs([lindex $arrivals 7] - $mean) > 30} {
  error "clock tree: tile 0 or tile 7 is over 30 ps from the mean"
}

write_db $build/4_clock_plan.odb
