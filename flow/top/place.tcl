# ============================================================================
# place.tcl                       Port buffers, placement and repair
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
read_db $build/2_pdn.odb
source $build/floorplan_data.tcl
read_sdc $::env(TOP_SDC)
read_wire_values

set_dont_use $::env(KIT_DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set unit  [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Engine port buffers stay in the VDD_ME rows of their strip.
foreach {side region} {north me_north south me_south} {
  set fence [$block findRegion $region]
  $fence setRegionType EXCLUSIVE
  set fence_group($side) [odb::dbGroup_create $fence $region]
}
set fenced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^eng(\d+)_} [$bterm getName] -> engine]} continue
  set side [expr {$engine < 8 ? "north" : "south"}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    $fence_group($side) addInst $inst
    incr fenced
  }
}
puts "engine port buffers fenced: $fenced"

# The nets between the engine port buffers and the tiles' engine pins are
# VDD_ME nets that cross the always-on rows of the strip, so repair may not
# put always-on buffers on them.
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ring_tile"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[ns]_} [[$iterm getMTerm] getName]]} continue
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

global_placement -timing_driven -density 0.65
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 0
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
write_verilog $build/3_place.v
