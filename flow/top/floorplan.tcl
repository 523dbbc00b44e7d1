# ============================================================================
# floorplan.tcl                   Die, tiles, SRAMs, pins and taps
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
source $build/floorplan_data.tcl

read_verilog $build/synth.v
link_design ring_top
read_constraints

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(KIT_TRACKS)

# ----------------------------------------------------------------------------
# Tiles and SRAMs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach place $macro_places {
  lassign $place name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  if {$orient ni {R0 R180 MX MY}} {
    error "floorplan: $name would be turned by $orient"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Every SRAM and tile must have been placed by the list above
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: [$inst getName] has no place"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_size {M4 {0.24 0.024} M5 {0.024 0.24} M6 {0.24 0.032}}
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# The north strip's always-on rows over the tile row are kept for the clock
# tree, which is built later. The south strip's rows and the channels between
# tiles are spare, and keep the top's own logic in the west region.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
foreach box [list $regions(clock_strip) $regions(south_spare) {*}$regions(tile_channels)] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block {*}[lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $unit)} }]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# VDD_ME rows
# ----------------------------------------------------------------------------

# The outer rows of both strips hold the engine port buffers, which belong to
# VDD_ME. Each region ends on a VSS rail, shared with the rows inside it.
foreach region {me_north me_south} {
  lassign $regions($region) x0 y0 x1 y1
  if {round($y0 / 0.27) % 2 || round($y1 / 0.27) % 2} {
    error "floorplan: $region does not end on VSS rails"
  }
  set fence [odb::dbRegion_create $block $region]
  odb::dbBox_create $fence {*}[lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $unit)} }]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW)/scan.tcl
puts "floorplan: [swap_scan_flops] flops swapped for scan flops"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The tile's tap master, since sign-off counts an n-well as tapped only by
# the masters that the checked level places itself (run signoff-top-2)
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_design_area
