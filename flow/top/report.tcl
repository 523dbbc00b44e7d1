# ============================================================================
# report.tcl                      Placed timing of the top, slow corner
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
read_db $build/3_place.odb
source $build/floorplan_data.tcl
read_constraints
read_wire_values
set_routing_layers -signal M2-M7 -clock M5-M7
estimate_parasitics -placement

set block   [ord::get_db_block]
set unit    [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/3_place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/3_place_setup_ends.rpt
report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $reports/3_place_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

tee -quiet -file $reports/3_place_wns.rpt {report_wns -digits 1}
tee -quiet -append -file $reports/3_place_wns.rpt {report_tns -digits 1}
set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Utilization counts the standard cells against the die less the tiles and
# SRAMs, and in the west region against its rows less the SRAMs.
proc area_of {box} {
  global unit
  expr {double([$box getDX]) * [$box getDY] / $unit / $unit}
}

lassign $regions(west) wx0 wy0 wx1 wy1
set cells 0
set area 0.0
set west_area 0.0
set blocks 0.0
set west_blocks 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set west [expr {$x >= $wx0 && $x <= $wx1}]
  if {[$master isBlock]} {
    set blocks [expr {$blocks + [area_of $box]}]
    if {$west} { set west_blocks [expr {$west_blocks + [area_of $box]}] }
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [area_of $box]}]
  if {$west} { set west_area [expr {$west_area + [area_of $box]}] }
}
set die_area  [expr {$die_width * $die_height}]
set free_area [expr {$die_area - $blocks}]
set west_free [expr {($wx1 - $wx0) * ($wy1 - $wy0) - $west_blocks}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells whose centre lies in a VDD_ME row take VDD_ME, every other cell VDD
set faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set expected VDD
  foreach region {me_north me_south} {
    lassign $regions($region) x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set expected VDD_ME }
  }
  foreach {pin net} [list VDD $expected VSS VSS] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set found [$iterm getNet]
    if {$found eq "NULL" || [$found getName] ne $net} {
      if {[incr faults] <= 5} { puts "supply: [$inst getName]/$pin not on $net" }
    }
  }
}

# ----------------------------------------------------------------------------
# Global route estimate
# ----------------------------------------------------------------------------

tee -quiet -file $reports/3_place_groute.rpt {global_route -allow_congestion -verbose}
set file [open $reports/3_place_groute.rpt]
set groute [read $file]
close $file
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)} $groute -> usage h v overflow]} {
  error "report: no congestion table in the global route log"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $reports/3_place_timing.rpt w]
foreach {label value} [list \
    wns_ps                [format %.1f [expr {min($wns, 0)}]] \
    tns_ps                [format %.1f $tns] \
    worst_setup_ps        [format %.1f $wns] \
    worst_hold_ps         [format %.1f $hold] \
    cells                 $cells \
    cell_area_um2         [format %.1f $area] \
    die_area_um2          [format %.1f $die_area] \
    free_area_um2         [format %.1f $free_area] \
    utilization_pct       [format %.1f [expr {100 * $area / $free_area}]] \
    west_cell_area_um2    [format %.1f $west_area] \
    west_utilization_pct  [format %.1f [expr {100 * $west_area / $west_free}]] \
    supply_faults         $faults \
    groute_usage_pct      $usage \
    groute_overflow       $overflow] {
  puts $summary [format "%-21s %s" $label $value]
}
close $summary
puts [exec cat $reports/3_place_timing.rpt]

if {$faults} { error "report: $faults supply pins on the wrong net" }
