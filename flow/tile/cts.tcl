# ============================================================================
# cts.tcl                         Clock tree and timing repair, two corners
# ============================================================================

source flow/tile/common.tcl
read_views
read_db $tile_dir/3_place.odb
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Skew is bounded, or the tree builder spends it on data paths and the
# port budgets lose their reference
raise_effort
build_clock_tree $env(CTS_MAX_SKEW)
puts "cts: [adopt_clock_buffers] clock buffers joined a VDD_ME region"
puts "cts: [adopt_new_cells] other new cells joined a VDD_ME region"
detailed_placement

# ----------------------------------------------------------------------------
# Through-bus registers at the mean arrival
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of all registers. The
# through bus's inputs keep some 35 ps to spare and its outputs, behind the
# 140 um crossing, none (run tile-24), so each leaf that clocks
# through-bus registers moves up the tree to the net whose arrival brings
# them nearest to 20 ps before the mean without passing that.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "cts: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    lappend arrivals [clock_arrival $pin]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

set tbus_lead 20.0
set moved {}
foreach net [lsort -unique [lmap inst [get_cells u_tbus.*] { get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/CLK]] }]] {
    set net [[block] findNet $net]
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set bus [lsearch -all -glob [lmap iterm $sinks { [$iterm getInst] getName }] u_tbus.*]
    if {[llength $bus] < 0.75 * [llength $sinks]} continue
    set leaf [driver_of $net]
    set input [$leaf findITerm A]
    set late [clock_arrival [get_pins "[[[lindex $sinks [lindex $bus 0]] getInst] getName]/CLK"]]
    set here [clock_arrival [get_pins [$leaf getName]/A]]
    set target ""
    set parent [driver_of [$input getNet]]
    if {![string match BUF* [[$parent getMaster] getName]]} continue
    set upper [$parent findITerm A]
    while {$upper ne "NULL" && [$upper getNet] ne "NULL"} {
        set gain [expr {$here - [clock_arrival [get_pins [[$upper getInst] getName]/A]]}]
        if {$late - $gain < $mean_arrival - $tbus_lead} break
        set target [$upper getNet]
        set driver [lindex [lmap iterm [$target getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set upper [$driver findITerm A]
    }
    if {$target eq ""} continue
    $leaf setDoNotTouch 0
    $input disconnect
    $input connect $target
    lappend moved [$leaf getName]
}
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins u_tbus.*/CLK] { lappend arrivals [clock_arrival $pin] }
puts [format "cts: %d through-bus leaves moved up the tree, registers %.1f to %.1f ps, mean of all %.1f ps" \
    [llength $moved] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean_arrival]

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# Neighbours on one leaf of the tree have next to no skew, so their shift
# paths meet hold unaided. Each chain is stitched again leaf by leaf,
# leaves in columns of 6 um, flops within a leaf nearest first. The first
# and last flop stay, and with them the wiring to the scan ports.
set links 0
foreach entry [trace_scan_chains] {
    lassign $entry chain flops
    set middle [lrange $flops 1 end-1]
    set leaves {}
    foreach flop $middle { dict lappend leaves [[$flop findITerm CLK] getNet] $flop }
    set points {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
            lassign [centre $flop] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        lappend points [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set order [list [lindex $flops 0]]
    foreach leaf [serpentine $points 6.0] {
        set left [dict get $leaves $leaf]
        while {[llength $left]} {
            lassign [centre [lindex $order end]] x y
            set best 0
            set best_distance Inf
            foreach flop $left index [lsearch -all $left *] {
                lassign [centre $flop] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
            }
            lappend order [lindex $left $best]
            set left [lreplace $left $best $best]
        }
    }
    lappend order [lindex $flops end]
    link_chain $order
    incr links [expr {[dict size $leaves] + 1}]
}
puts "cts: scan chains stitched again, $links links between clock leaves"
puts "cts: [remove_unloaded_buffers] buffers left without loads removed"

# Port budgets follow the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
puts "cts: [adopt_new_cells] repair buffers joined a VDD_ME region"
repair_timing -setup
puts "cts: [adopt_new_cells] setup repair cells joined a VDD_ME region"

# Hold with a margin for flat timing at the top, which read hold inside
# a block some 4 to 6 ps worse than the block alone
# The engine inputs' hold delay waits for the global routes: repaired
# here on the placement's estimate of the clock, which comes later than
# the routed clock, it overshot by 25 to 49 ps at the fast corner and cost
# the top that much setup (runs tile-21 and tile-26)
set engine_inputs [get_ports -filter "direction == input" {n_* s_*}]
set_false_path -hold -from $engine_inputs
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
unset_path_exceptions -hold -from $engine_inputs
puts "cts: [adopt_new_cells] hold buffers joined a VDD_ME region"
puts "cts: [buffer_bare_inputs] input pins given their buffer back"
puts "cts: [adopt_new_cells] of them joined a VDD_ME region"
puts "cts: dead logic removed: [remove_dead_logic]"

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

connect_supplies
if {[check_supplies cts]} { error "cts: cells on the wrong supply or region" }
if {[check_groups cts]} { error "cts: cells in the wrong group" }
if {[check_scan_chains] != 4} { error "cts: scan chains not whole" }

foreach corner {slow fast} {
    puts "cts: $corner setup [format %.1f [worst_slack -max -corner $corner]] ps,\
          hold [format %.1f [worst_slack -min -corner $corner]] ps"
}

write_db $tile_dir/4_cts.odb
write_def $tile_dir/4_cts.def
write_scan_chains $tile_dir/4_cts.def $tile_dir/scan_chains.txt
write_sdc $tile_dir/4_cts.sdc
