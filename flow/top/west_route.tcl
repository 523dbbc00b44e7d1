# ============================================================================
# west_route.tcl                  Early global route of the west region
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
read_db $build/3_place.odb
source $build/floorplan_data.tcl

set block [ord::get_db_block]
set unit  [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap v $regions(west) { expr {round($v * $unit)} }] wx0 wy0 wx1 wy1
set reports $build/reports
file mkdir $reports

# Keep the nets with a pin in the west region, tile 0's west pins included.
# The database is not written back, so the others are dropped.
proc inside_west {x y} {
  global wx0 wy0 wx1 wy1
  expr {$x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1}
}
set kept 0
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set west 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found && [inside_west $x $y]} {
      set west 1
      break
    }
  }
  if {!$west} {
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found && [inside_west $x $y]} {
        set west 1
        break
      }
    }
  }
  if {$west} {
    incr kept
  } else {
    # This scratch copy is never saved, so the engine nets that placement
    # held from repair may go too.
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "west region nets: $kept kept, $dropped dropped"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW)/route_layers.tcl
global_route -congestion_report_file $reports/3_west_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------

# Every signal pin of every SRAM must be met by a guide on M3 to M5 within a
# micron of the pin, since the pins lie on gcell edges.
set missed 0
set checked 0
set unloaded 0
set report [open $reports/3_west_sram_pins.rpt w]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr unloaded
      continue
    }
    incr checked
    set box [$iterm getBBox]
    set reach $unit
    set px0 [expr {[$box xMin] - $reach}]
    set px1 [expr {[$box xMax] + $reach}]
    set py0 [expr {[$box yMin]}]
    set py1 [expr {[$box yMax]}]
    set reached 0
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {M3 M4 M5}} continue
      set g [$guide getBox]
      if {$px0 <= [$g xMax] && $px1 >= [$g xMin] && $py0 <= [$g yMax] && $py1 >= [$g yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      incr missed
      puts $report "unreached [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "SRAM signal pins: $checked checked, $missed unreached, $unloaded unloaded"
close $report
puts "SRAM signal pins: $checked checked, $missed unreached, $unloaded unloaded"

# Through-bus guides over the SRAMs
set bus_layers [dict create]
foreach bterm [$block getBTerms] {
  if {![string match tbus_in_* [$bterm getName]]} continue
  foreach guide [[$bterm getNet] getGuides] {
    dict incr bus_layers [[$guide getLayer] getName]
  }
}
puts "through-bus guides by layer: $bus_layers"

if {$missed > 0 || $checked == 0} {
  error "west region: $missed of $checked SRAM pins unreached"
}
