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

# ----------------------------------------------------------------------------
# Through-bus repeaters in the west region
# ----------------------------------------------------------------------------

# Each through-bus input crosses the west region on M6 at its pin's height,
# over the SRAM columns, to tile 0's west pin. Its repeaters stand in the
# logic channels between the SRAM pairs and in the open rows beyond, no
# further apart than the step below, and the nets between them are held
# from repair, which strung BUFx2 cells along the wire (run top-25).
set tbus_repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set tbus_step 70.0
set sram_end 0.0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set sram_end [expr {max($sram_end, [[$inst getBBox] xMax] / double($unit))}]
  }
}
set stations [lmap channel $sram_channels { expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0} }]
for {set x [expr {ceil($sram_end) + 3.0}]} {$x < $west_width - 5.0} {set x [expr {$x + 1.0}]} {
  lappend stations $x
}
set chosen {}
set last 0.0
while {$west_width - $last > $tbus_step} {
  set next ""
  foreach x $stations {
    if {$x > $last && $x <= $last + $tbus_step} { set next $x }
  }
  if {$next eq ""} { error "place: no repeater station within $tbus_step um of $last" }
  lappend chosen $next
  set last $next
}
puts "through-bus repeater stations: [lmap x $chosen { format %.1f $x }]"

# Free place for a cell of the given width nearest to {x y}, on the rows
# within 3 um of y
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {[$box yMin] / double($unit)}] \
    [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] > $west_width * $unit} continue
  dict lappend taken [expr {[$box yMin] / double($unit)}] \
    [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}]]
}
proc repeater_spot {x y width} {
  global row_spans taken
  set best ""
  foreach ry [dict keys $row_spans] {
    if {abs($ry - $y) > 3.0} continue
    foreach span [dict get $row_spans $ry] {
      lassign $span rx rx1 orient
      for {set step 0} {$step < 220} {incr step} {
        set cx [expr {$x - $width / 2.0 + (($step + 1) / 2) * 0.054 * ($step % 2 ? 1 : -1)}]
        set cx [expr {$rx + round(($cx - $rx) / 0.054) * 0.054}]
        if {$cx < $rx || $cx + $width > $rx1} continue
        set clash 0
        foreach used [expr {[dict exists $taken $ry] ? [dict get $taken $ry] : {}}] {
          if {$cx < [lindex $used 1] && $cx + $width > [lindex $used 0]} { set clash 1; break }
        }
        if {$clash} continue
        set cost [expr {abs($cx + $width / 2.0 - $x) + abs($ry - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $ry $orient] }
        break
      }
    }
  }
  if {$best eq ""} { error "place: no room for a repeater near $x $y" }
  lassign $best cost cx ry orient
  dict lappend taken $ry [list $cx [expr {$cx + $width}]]
  list $cx $ry $orient
}

set tile0 [$block findInst u_tile_0]
set width [expr {[$tbus_repeater getWidth] / double($unit)}]
set repeaters 0
set held {}
foreach bterm [$block getBTerms] {
  if {![string match tbus_in_* [$bterm getName]]} continue
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] { set port_buffer [$iterm getInst] }
  set net [[$port_buffer findITerm Y] getNet]
  set pin ""
  foreach iterm [$net getITerms] { if {[$iterm getInst] eq $tile0} { set pin $iterm } }
  if {$pin eq ""} { error "place: [$bterm getName] does not reach tile 0" }
  $port_buffer swapMaster $tbus_repeater
  lassign [$pin getAvgXY] found px py
  set y [expr {$py / double($unit)}]
  lassign [repeater_spot [expr {$width / 2.0}] $y $width] cx cy orient
  $port_buffer setOrient $orient
  $port_buffer setLocation [expr {round($cx * $unit)}] [expr {round($cy * $unit)}]
  $port_buffer setPlacementStatus FIRM
  lappend held [[$port_buffer findITerm A] getNet]
  $pin disconnect
  foreach x $chosen {
    set name "tbus_repeater_$repeaters"
    set inst [odb::dbInst_create $block $tbus_repeater $name]
    set out [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    lassign [repeater_spot $x $y $width] cx cy orient
    $inst setOrient $orient
    $inst setLocation [expr {round($cx * $unit)}] [expr {round($cy * $unit)}]
    $inst setPlacementStatus FIRM
    lappend held $net
    set net $out
    incr repeaters
  }
  $pin connect $net
  lappend held $net
}
foreach net $held { $net setDoNotTouch 1 }
puts "through-bus repeaters: $repeaters on [llength $held] held nets"

# The entry register of rst_n, with the port buffer and the inverter ahead
# of it, stands beside the port's pin from the start: the input has half a
# period outside, and placed among its loads the register missed setup by
# 8.9 ps at sign-off behind five repeaters (run top-66).
foreach name {rst_n} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "place: no port $name" }
  set cells [path_ahead [$bterm getNet]]
  if {![llength $cells]} {
    error "place: the port $name leads to no register through buffers and inverters: $::path_ahead_trace"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$box xMax], [[$block getCoreArea] xMin]) / double($unit) + 0.5}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  foreach cell $cells {
    set width [expr {[[$cell getMaster] getWidth] / double($unit)}]
    lassign [repeater_spot [expr {$x + $width / 2.0}] $y $width] cx cy orient
    $cell setOrient $orient
    $cell setLocation [expr {round($cx * $unit)}] [expr {round($cy * $unit)}]
    $cell setPlacementStatus FIRM
    set x [expr {$cx + $width}]
  }
  puts "place: [llength $cells] cells beside the $name pin, ending in [[lindex $cells end] getName]"
}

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
  set cells [path_behind $net]
  if {![llength $cells]} continue
  lassign [$iterm getAvgXY] found x y
  foreach cell $cells {
    pull_to $cell [expr {$west_edge / double($unit) - [[$cell getMaster] getWidth] / double($unit)}] \
      [expr {$y / double($unit)}]
  }
  incr pulled
}
puts "registers against tile 0's west pins, with their buffers and inverters: $pulled"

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
