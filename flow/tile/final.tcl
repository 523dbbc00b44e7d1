# ============================================================================
# final.tcl                       Fill, extraction and routed results
# ============================================================================

source flow/tile/common.tcl
read_views
read_db $tile_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6

set reports $tile_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers only: decap cells added after routing can break spacing to the
# wires. Fillers are held in place, so their supplies follow their region.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set fillers 0
foreach inst [[block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus FIRM
    incr fillers
}
puts "final: $fillers fillers"
connect_supplies
if {[check_supplies final]} { error "final: cells on the wrong supply or region" }
if {[check_groups final]} { error "final: cells in the wrong group" }
check_placement -verbose
if {[check_scan_chains] != 4} { error "final: scan chains not whole" }

# ----------------------------------------------------------------------------
# VSS rails across the gaps beside the VDD_ME regions
# ----------------------------------------------------------------------------

# Rows beside the VDD_ME regions are cut with a gap on each side, which
# also cut their VSS rails, so the rails at a region's east and west edges
# were fed from its own straps alone. The VSS rails, and only they, are
# joined across the gaps to the columns' rails on M1, which carries no
# signal. The joins are made here, after routing: made with the grid,
# they changed the global routes, and the routed tile missed setup and
# the slew limit on the through bus.
set vss_net [[block] findNet VSS]
lassign $plan_me_north region_llx region_lly region_urx region_ury
set gaps [list [dbu [expr {[lindex $plan_core 0] + $plan_column_west}]] [dbu $region_llx] \
               [dbu $region_urx] [dbu [expr {[lindex $plan_core 2] - $plan_column_east}]]]
set joins {}
foreach wire [$vss_net getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M1"} continue
        lassign [corners $box] xmin ymin xmax ymax
        if {$xmin == [lindex $gaps 1]} { lappend joins [list [$box getTechLayer] [lindex $gaps 0] $ymin $xmin $ymax] }
        if {$xmax == [lindex $gaps 2]} { lappend joins [list [$box getTechLayer] $xmax $ymin [lindex $gaps 3] $ymax] }
    }
}
set join_wire [odb::dbSWire_create $vss_net ROUTED]
foreach join $joins { odb::dbSBox_create $join_wire {*}$join FOLLOWPIN }
puts "final: [llength $joins] VSS rail pieces join the regions' rails to the columns'"
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Extraction and timing at both corners
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $env(KIT_RCX)
write_spef $tile_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $tile_dir/6_final.spef }

# Port budgets again, from the mean arrival on extracted wires
read_constraints
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 \
        -format full_clock_expanded > $reports/6_final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 \
        -format full_clock_expanded > $reports/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
tee -quiet -file $reports/6_final_clock.rpt {
    foreach corner {slow fast} {
        report_clock_skew -corner $corner -digits 1
        report_clock_latency -corner $corner -digits 1
    }
}

# Insertion delay and skew at the registers, each latency midway between
# early and late as sign-off takes it
set latencies [::clock_arrival::sinks clk]
foreach corner {slow fast} {
    set values [dict values [dict get $latencies $corner]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set insertion $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set skew $corner [expr {$high - $low}]
}

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------

set wiring_faults [wiring_faults]
set drc [read_file_or_empty $reports/5_route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} $drc]

set wire_length 0.0
foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { set wire_length [expr {$wire_length + [microns [$wire getLength]]}] }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set cells 0
set area 0.0
set slvt 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    if {[$master getType] ne "CORE" && ![string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set flavours [lsort -unique [lmap inst [[block] getInsts] {
    regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] {}
}]]
if {"R" in $flavours} { error "final: RVT cells in the layout" }
lassign $plan_core llx lly urx ury
set core_area [expr {($urx - $llx) * ($ury - $lly)}]

set summary [open $reports/6_final.rpt w]
foreach {label value} [list \
    setup_slow_ps      [format %.1f [worst_slack -max -corner slow]] \
    setup_fast_ps      [format %.1f [worst_slack -max -corner fast]] \
    hold_slow_ps       [format %.1f [worst_slack -min -corner slow]] \
    hold_fast_ps       [format %.1f [worst_slack -min -corner fast]] \
    tns_ps             [format %.1f [total_negative_slack -max]] \
    insertion_slow_ps  [format %.1f [dict get $insertion slow]] \
    insertion_fast_ps  [format %.1f [dict get $insertion fast]] \
    skew_slow_ps       [format %.1f [dict get $skew slow]] \
    skew_fast_ps       [format %.1f [dict get $skew fast]] \
    cells              $cells \
    cell_area_um2      [format %.1f $area] \
    utilization_pct    [format %.1f [expr {100 * $area / $core_area}]] \
    slvt_pct           [format %.1f [expr {100.0 * $slvt / $cells}]] \
    wire_length_um     [format %.0f $wire_length] \
    router_violations  $router_violations \
    wiring_faults      $wiring_faults] {
    puts $summary [format "%-18s %s" $label $value]
}
close $summary
puts [exec cat $reports/6_final.rpt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $tile_dir/6_final.odb
write_def $tile_dir/6_final.def
write_scan_chains $tile_dir/6_final.def $tile_dir/scan_chains.txt
write_verilog $tile_dir/6_final.v
