# ============================================================================
# eco.tcl                         Threshold swaps on the routed tile
# ============================================================================

source flow/tile/common.tcl
read_views
read_db $tile_dir/6_final.odb
set ::clock_tree_built 1
set_routing_layers -signal M2-M6 -clock M2-M6

set reports $tile_dir/reports
file mkdir $reports

# Timing of the final stage: its extraction, then the port budgets
foreach corner {slow fast} { read_spef -corner $corner $tile_dir/6_final.spef }
read_constraints
set_propagated_clock [all_clocks]

set setup_target [expr {double($env(ECO_SETUP_MARGIN))}]
set hold_floor [expr {double($env(HOLD_MARGIN))}]
set slvt_limit [expr {double($env(ECO_SLVT_LIMIT))}]

proc hold_worst {} {
    expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}
}

proc core_cells {} {
    set cells 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        if {[$master getType] ne "CORE" && ![string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    list $cells $slvt
}

foreach corner {slow fast} {
    puts "eco: before, $corner setup [format %.1f [worst_slack -max -corner $corner]] ps,\
          hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
set hold_start [hold_worst]
set hold_limit [expr {min($hold_start, $hold_floor)}]

# ----------------------------------------------------------------------------
# Swaps from LVT to SLVT along the failing paths
# ----------------------------------------------------------------------------

# The clock gates and clamps of the supply wrappers, and the tree, keep
# their cells. LVT and SLVT share every shape but the implant, so the
# wires stand as they are and only the stream-out changes.
proc swappable {inst} {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} { return 0 }
    if {$name in {ICGx2_ASAP7_75t_L AND2x2_ASAP7_75t_L}} { return 0 }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { return 0 }
    if {[$inst isDoNotTouch]} { return 0 }
    expr {[[ord::get_db] findMaster [regsub {_L$} $name _SL]] ne "NULL"}
}

proc swap_flavour {inst from to} {
    set name [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [regsub "_${from}\$" $name "_$to"]]
}

# Cells of a path in order, the launching register last, since a faster
# register also shortens its hold paths
proc path_cells {path_end} {
    set logic {}
    set registers {}
    foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {[[$inst getMaster] isSequential]} {
            if {$inst ni $registers} { lappend registers $inst }
        } elseif {$inst ni $logic} {
            lappend logic $inst
        }
    }
    concat $logic $registers
}

set swapped {}
set refused 0
for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                   -endpoint_path_count 1 -slack_max $setup_target]
    if {![llength $paths]} break
    set progress 0
    foreach path_end $paths {
        if {[$path_end slack] >= $setup_target * 1e-12} continue
        foreach inst [path_cells $path_end] {
            if {![swappable $inst]} continue
            lassign [core_cells] cells slvt
            if {100.0 * ($slvt + 1) / $cells > $slvt_limit} { error "eco: SLVT share would pass $slvt_limit%" }
            set before [worst_slack -max -corner slow]
            swap_flavour $inst L SL
            if {[hold_worst] < $hold_limit} {
                swap_flavour $inst SL L
                incr refused
                puts "eco: [$inst getName] kept LVT for hold"
                continue
            }
            lappend swapped $inst
            incr progress
            puts "eco: [$inst getName] to SLVT, slow setup [format %.1f $before] to\
                  [format %.1f [worst_slack -max -corner slow]] ps"
            break
        }
    }
    if {!$progress} break
}
puts "eco: [llength $swapped] cells swapped to SLVT, $refused kept for hold"

# ----------------------------------------------------------------------------
# Swaps from LVT to SLVT at the drivers of nets near the slew limit
# ----------------------------------------------------------------------------

# The drivers come from OpenSTA's reading of the final stage (slew.tcl),
# since this timer reads long nets' far-end slew low
set file [open $tile_dir/slew_drivers.txt]
set drivers [split [string trim [read $file]] \n]
close $file
set slew_swaps 0
foreach name $drivers {
    if {$name eq ""} continue
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "eco: slew driver $name is not in the database" }
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        error "eco: slew driver $name is SLVT already and needs a stronger cell"
    }
    if {![swappable $inst]} { error "eco: slew driver $name can't be swapped" }
    swap_flavour $inst L SL
    if {[hold_worst] < $hold_limit} { error "eco: slew driver $name to SLVT breaks hold" }
    incr slew_swaps
    puts "eco: [$inst getName] to SLVT for slew"
}
puts "eco: $slew_swaps slew drivers swapped to SLVT"

# ----------------------------------------------------------------------------
# Supplies, groups and chains
# ----------------------------------------------------------------------------

# The stages before routing remove logic that drives nothing; this stage
# touches no wire, so it only fails on such logic that the routed repair left
set dead [unloaded_logic]
if {[llength $dead]} { error "eco: [llength $dead] cells drive nothing: [lmap inst $dead { $inst getName }]" }

connect_supplies
if {[check_supplies eco]} { error "eco: cells on the wrong supply or region" }
if {[check_groups eco]} { error "eco: cells in the wrong group" }
check_placement -verbose
if {[check_scan_chains] != 4} { error "eco: scan chains not whole" }

# ----------------------------------------------------------------------------
# Extraction and timing at both corners
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $env(KIT_RCX)
write_spef $tile_dir/7_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $tile_dir/7_eco.spef }
read_constraints
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -digits 1 \
        -format full_clock_expanded > $reports/7_eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 \
        -format full_clock_expanded > $reports/7_eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_drv.rpt

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------

# No wire was touched, so the router's count stands from the route stage
set wiring_faults [wiring_faults]
set drc [read_file_or_empty $reports/5_route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} $drc]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

lassign [core_cells] cells slvt
set flavours [lsort -unique [lmap inst [[block] getInsts] {
    regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] {}
}]]
if {"R" in $flavours} { error "eco: RVT cells in the layout" }
if {100.0 * $slvt / $cells > $slvt_limit} { error "eco: SLVT share above $slvt_limit%" }

set summary [open $reports/7_eco.rpt w]
foreach {label value} [list \
    setup_slow_ps      [format %.1f [worst_slack -max -corner slow]] \
    setup_fast_ps      [format %.1f [worst_slack -max -corner fast]] \
    hold_slow_ps       [format %.1f [worst_slack -min -corner slow]] \
    hold_fast_ps       [format %.1f [worst_slack -min -corner fast]] \
    tns_ps             [format %.1f [total_negative_slack -max]] \
    cells              $cells \
    slvt_pct           [format %.1f [expr {100.0 * $slvt / $cells}]] \
    swapped_cells      [llength $swapped] \
    dead_cells         [llength $dead] \
    rerouted_nets      0 \
    router_violations  $router_violations \
    wiring_faults      $wiring_faults] {
    puts $summary [format "%-18s %s" $label $value]
}
close $summary
puts [exec cat $reports/7_eco.rpt]

set list [open $reports/7_eco_swaps.txt w]
foreach inst $swapped { puts $list "[$inst getName] [[$inst getMaster] getName]" }
close $list

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $tile_dir/7_eco.odb
write_def $tile_dir/7_eco.def
write_scan_chains $tile_dir/7_eco.def $tile_dir/7_eco_scan_chains.txt
write_verilog $tile_dir/7_eco.v
