# ============================================================================
# place.tcl                       Port buffers, placement and repair
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
read_db $build/2_pdn.odb
source $build/floorplan_data.tcl
read_constraints
read_wire_values

set_dont_use $::env(KIT_DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set unit  [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Synthesis gives all constant inputs of the tiles and the constant flops
# one tie cell, whose 400 loads span the die. Each load gets its own.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# Buffers of the VDD_ME ports of the power intent stay in the VDD_ME rows
# of their engine's strip.
foreach {side region} {north me_north south me_south} {
  set fence [$block findRegion $region]
  $fence setRegionType EXCLUSIVE
  set fence_group($side) [odb::dbGroup_create $fence $region]
}
proc matches_any {name patterns} {
  set base [lindex [split $name {[}] 0]
  foreach pattern $patterns {
    if {[string match $pattern $base]} { return 1 }
  }
  return 0
}
set fenced 0
foreach bterm [$block getBTerms] {
  if {![matches_any [$bterm getName] $me_ports]} continue
  if {![regexp {^eng(\d+)_} [$bterm getName] -> engine]} {
    error "VDD_ME port [$bterm getName] names no engine, so it has no strip"
  }
  set side [expr {$engine < 8 ? "north" : "south"}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    $fence_group($side) addInst $inst
    incr fenced
  }
}
puts "engine port buffers fenced: $fenced"

# The nets between the engine port buffers and the tiles' VDD_ME pins are
# VDD_ME nets that cross the always-on rows of the strip, so repair may not
# put always-on buffers on them.
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ring_tile"} continue
  foreach iterm [$inst getITerms] {
    if {![matches_any [[$iterm getMTerm] getName] $me_tile_pins]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 1
    incr held
  }
}
puts "engine nets held from repair: $held"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The strips and channels are blocked outright while the logic is placed,
# and soft again for repair, whose buffers on long nets belong there.
set held {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend held [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
global_placement -timing_driven -routability_driven -density 0.65

# A few cells with little to pull them, such as constant flops that drive
# a tile pin, still come to rest over a tile or a strip, hundreds of microns
# from their loads, and legalization leaves them on the nearest strip. Each
# cell between the west and east regions that meets no pin there goes back
# to the west region's east edge at its height.
set west_limit [expr {round(($west_width + 8.0) * $unit)}]
proc meets_far_pin {inst} {
  global west_limit
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue

    # The clock and the resets reach every tile
    if {[llength [$net getITerms]] > 64} continue
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        if {[[$pin getBBox] xMin] > $west_limit} { return 1 }
      }
    }
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} continue
      lassign [$other getAvgXY] found x y
      if {$found && $x > $west_limit} { return 1 }
    }
  }
  return 0
}
set west_edge  [expr {round(($west_width - 3.0) * $unit)}]
set east_start [expr {round([lindex $regions(east) 0] * $unit)}]
set low  [expr {round([lindex $regions(me_south) 3] * $unit)}]
set high [expr {round([lindex $regions(me_north) 1] * $unit)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  if {$x < $west_edge || $x >= $east_start || [meets_far_pin $inst]} continue
  set y [expr {min(max($y, $low), $high - [[$inst getMaster] getHeight])}]
  $inst setLocation $west_edge $y
  incr moved
}
foreach blockage $held {
  odb::dbBlockage_destroy $blockage
}
puts "cells moved back to the west region: $moved"

# ----------------------------------------------------------------------------
# Registers beside their loads
# ----------------------------------------------------------------------------

# The register behind a net, through up to five buffers or inverters
proc register_behind {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [$driver getMaster]
    if {[$master isSequential] && [$master getType] eq "CORE"} { return $driver }
    if {![regexp {^(BUF|INV)} [$master getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc pull_to {inst x y} {
  global unit
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit - [$master getHeight] / 2)}]
}

# The west end's registers into tile 0 (lanes, credit lanes, NN and control
# chains) stand against tile 0's west pins, so that the cycle that ends in
# tile 0 does not cross the west region.
set pulled 0
foreach iterm [[$block findInst u_tile_0] getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getBTerms] ne ""} continue
  set register [register_behind $net]
  if {$register eq ""} continue
  lassign [$iterm getAvgXY] found x y
  pull_to $register [expr {$west_edge / double($unit) - [[$register getMaster] getWidth] / double($unit)}] \
    [expr {$y / double($unit)}]
  incr pulled
}
puts "registers against tile 0's west pins: $pulled"

# Registers that drive an SRAM pin stand in the channel beside it
set pulled 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  lassign [lmap v [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] { expr {$v / double($unit)} }] macro_x0 macro_x1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set register [register_behind $net]
    if {$register eq ""} continue
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($unit)}]
    set width [expr {[[$register getMaster] getWidth] / double($unit)}]
    set x [expr {$x - $macro_x0 < $macro_x1 - $x ? $macro_x0 - 1.0 - $width : $macro_x1 + 1.0}]
    pull_to $register $x [expr {$y / double($unit)}]
    incr pulled
  }
}
puts "registers beside SRAM pins: $pulled"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW)/scan.tcl
stitch_own_chains
check_own_chains
global_connect
set_false_path -through [get_pins scan_out_gate_*/A]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

puts "port buffers kept: [keep_port_buffers 1]"
repair_design
repair_timing -setup -setup_margin 0
keep_port_buffers 0
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

puts "cells on VDD_ME: [connect_me_rows]"
foreach net {VDD VSS VDD_ME} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $build/3_place.odb
write_def $build/3_place.def
write_own_chains $build/3_place.def $build/scan_chains.txt
write_verilog $build/3_place.v
