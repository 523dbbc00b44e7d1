# ============================================================================
# report.tcl                      Placed timing at the slow corner
# ============================================================================

source flow/tile/common.tcl
read_views
read_db $tile_dir/3_place.odb
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

set reports $tile_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $reports/3_place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/3_place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

tee -quiet -file $reports/3_place_wns.rpt {report_wns -digits 1}
tee -quiet -append -file $reports/3_place_wns.rpt {report_tns -digits 1}
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# ----------------------------------------------------------------------------
# Area, threshold mix and supplies
# ----------------------------------------------------------------------------

set cells 0
set area 0.0
set flavours {L 0 SL 0 R 0}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
lassign $plan_core llx lly urx ury
set core_area [expr {($urx - $llx) * ($ury - $lly)}]
set slvt_pct [expr {100.0 * [dict get $flavours SL] / $cells}]
set slvt_limit [expr {[info exists env(SLVT_MAX_PCT)] ? $env(SLVT_MAX_PCT) : 25}]
set wrong [check_supplies report]

# ----------------------------------------------------------------------------
# Global route estimate
# ----------------------------------------------------------------------------

tee -quiet -file $reports/3_place_groute.rpt {global_route -allow_congestion -verbose}
set groute [read_file_or_empty $reports/3_place_groute.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)} $groute -> usage h v overflow]} {
    error "report: no congestion table in the global route log"
}
set crowded "none"
regexp {(\d+(?:\.\d+)?)% of the die is above 100%} $groute -> crowded

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $reports/3_place_timing.rpt w]
foreach {label value} [list \
    wns_ps             [format %.1f [expr {min($wns, 0)}]] \
    tns_ps             [format %.1f $tns] \
    worst_setup_ps     [format %.1f $wns] \
    worst_hold_ps      [format %.1f $hold] \
    cells              $cells \
    cell_area_um2      [format %.1f $area] \
    core_area_um2      [format %.1f $core_area] \
    utilization_pct    [format %.1f [expr {100 * $area / $core_area}]] \
    lvt_cells          [dict get $flavours L] \
    slvt_cells         [dict get $flavours SL] \
    slvt_pct           [format %.1f $slvt_pct] \
    supply_faults      $wrong \
    groute_usage_pct   $usage \
    groute_overflow    $overflow \
    over_100_pct_die   $crowded] {
    puts $summary [format "%-18s %s" $label $value]
}
close $summary
puts [exec cat $reports/3_place_timing.rpt]

if {$slvt_pct > $slvt_limit} { error "report: SLVT at [format %.1f $slvt_pct]% of cells, over $slvt_limit%" }
if {$wrong} { error "report: $wrong cells on the wrong supply or region" }
