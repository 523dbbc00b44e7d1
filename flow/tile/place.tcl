# ============================================================================
# place.tcl                       Placement, design repair and legalization
# ============================================================================

source flow/tile/common.tcl
read_views
read_db $tile_dir/2_pdn.odb
read_constraints
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Outputs get the BUFx4 that the constraints take as every input's driver
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
buffer_ports -inputs
puts "place: [adopt_new_cells] port buffers joined a VDD_ME region"

# Through bus: each input buffer beside its register in the west column,
# and each output buffer at its pin in the east column. The register's
# output inverter becomes the crossing's driver, beside the register. The
# crossing nets get no repeaters, so the bus stays on its straight M6
# tracks over the VDD_ME regions.
set west_end [expr {[lindex $plan_core 0] + $plan_column_west}]
set east_end [expr {[lindex $plan_core 2] - $plan_column_east}]
# SLVT register and driver: in LVT the path to the east pin missed its
# 263 ps by 17 ps at the slow corner (run tile-14), in SLVT it keeps 11 ps
set tbus_register SDFHx1_ASAP7_75t_SL
set tbus_driver INVx8_ASAP7_75t_SL
set input_pairs {}
set driver_pairs {}
set output_pairs {}
set crossings {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[string match w_tbus_* $name]} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend input_pairs [list [$iterm getInst] [pin_y $bterm]] }
        }
    } elseif {[string match e_tbus_* $name]} {
        set buffer [driver_of [$bterm getNet]]
        set crossing [[$buffer findITerm A] getNet]
        set driver [driver_of $crossing]
        if {[[$driver getMaster] isSequential]} { error "place: [$bterm getName] has no driver behind its register" }
        $driver swapMaster [[ord::get_db] findMaster $tbus_driver]
        [register_behind $crossing] swapMaster [[ord::get_db] findMaster $tbus_register]
        lappend output_pairs [list $buffer [pin_y $bterm]]
        lappend driver_pairs [list $driver [lindex [centre [register_behind $crossing]] 1]]
        lappend crossings [$crossing getName]
    }
}
puts "place: [pack_column $input_pairs [lindex $plan_core 0] $west_end] through-bus input buffers in the west column"
puts "place: [pack_column $driver_pairs [lindex $plan_core 0] $west_end] crossing drivers ($tbus_driver) in the west column"
puts "place: [pack_column $output_pairs $east_end [lindex $plan_core 2]] through-bus output buffers in the east column"
set_dont_touch [get_nets $crossings]

# Every other west and east port buffer at its pin's height in its column.
# Left to the placer, the lane and credit-lane output buffers stood up to
# 25 um from their pins, and 50 ps of the hop went on that wire (run
# tile-15).
set west_pairs {}
set east_pairs {}
set packed [dict create]
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(w|e)_} $name -> side] || [string match *_tbus_* $name]} continue
    set side [expr {$side eq "w" ? "west" : "east"}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $packed $inst]} continue
        dict set packed $inst 1
        lappend ${side}_pairs [list $inst [pin_y $bterm]]
    }
}
puts "place: [pack_column $west_pairs [lindex $plan_core 0] $west_end] other port buffers in the west column"
puts "place: [pack_column $east_pairs $east_end [lindex $plan_core 2]] other port buffers in the east column"

# ----------------------------------------------------------------------------
# Global placement and repair
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.68

# The port buffers may move a little in legalization once repair resizes them
foreach pair [concat $west_pairs $east_pairs] { [lindex $pair 0] setPlacementStatus PLACED }
puts "place: [adopt_new_cells] cells from timing-driven placement joined a VDD_ME region"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Four chains by location, none across a supply: chains 0 and 1 take the
# upper and lower half of the always-on flops, chain 2 the north VDD_ME
# region and chain 3 the south one. Each runs in columns of 3 um from west
# to east, down one column and up the next.
set members {0 {} 1 {} 2 {} 3 {}}
set always_on {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set point [list $inst {*}[centre $inst]]
    set group [$inst getGroup]
    switch [expr {$group eq "NULL" ? "" : [$group getName]}] {
        me_north { dict lappend members 2 $point }
        me_south { dict lappend members 3 $point }
        default  { lappend always_on $point }
    }
}
set always_on [lsort -real -decreasing -index 2 $always_on]
set half [expr {[llength $always_on] / 2}]
dict set members 0 [lrange $always_on 0 [expr {$half - 1}]]
dict set members 1 [lrange $always_on $half end]

# Scan enable and the chain inputs get a buffer at their pin
set scan_en [odb::dbNet_create [block] scan_en]
set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_en_buf]
[$buffer findITerm A] connect [[[block] findBTerm w_scan_en] getNet]
[$buffer findITerm Y] connect $scan_en
place_near $buffer [[block] findBTerm w_scan_en]

foreach chain {0 1 2 3} {
    set flops [serpentine [dict get $members $chain] 3.0]
    set in_port [[block] findBTerm "w_scan_in\[$chain\]"]
    set net [odb::dbNet_create [block] scan_in_$chain]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_in_buf_$chain]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm Y] connect $net
    place_near $buffer $in_port
    foreach flop $flops { [$flop findITerm SE] connect $scan_en }
    [[lindex $flops 0] findITerm SI] connect $net
    set net [link_chain $flops]

    # The cell that drives the tied-off port: an output buffer for the
    # always-on chains, the isolation clamp for the VDD_ME ones, whose data
    # pin A takes the chain's end
    set out_port [[block] findBTerm "e_scan_out\[$chain\]"]
    foreach iterm [[$out_port getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set kept [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        set input [$cell findITerm A]
        $input disconnect
        $input connect $net
        $cell setDoNotTouch $kept
    }
    puts "place: scan chain $chain holds [llength $flops] flops"
}
if {[check_scan_chains] != 4} { error "place: scan chains not whole" }

# ----------------------------------------------------------------------------
# Buffers behind clamps
# ----------------------------------------------------------------------------

# buffer_ports passes over an output whose driver is a clamp under
# dont_touch. Such a port gets its buffer at its pin here: the clamp cell
# stays as it is and drives a new net into the buffer.
set clamped 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set clamp [$driver getInst]
    set inner [odb::dbNet_create [block] "[$net getName]_clamped"]
    $clamp setDoNotTouch 0
    $driver disconnect
    $driver connect $inner
    $clamp setDoNotTouch 1
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
        "output_clamped_$clamped"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    place_near $buffer $bterm
    incr clamped
}
puts "place: $clamped clamped outputs buffered"

estimate_parasitics -placement
repair_design
puts "place: [adopt_new_cells] repair buffers joined a VDD_ME region"

# Setup repair before the tree, with the timing that the report stage reads
repair_timing -setup
puts "place: [adopt_new_cells] timing repair cells joined a VDD_ME region"
puts "place: [buffer_bare_inputs] input pins given their buffer back"
puts "place: [adopt_new_cells] of them joined a VDD_ME region"
puts "place: dead logic removed: [remove_dead_logic]"

# ----------------------------------------------------------------------------
# Legalization and checks
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

connect_supplies
if {[check_supplies place]} { error "place: cells on the wrong supply or region" }
if {[check_scan_chains] != 4} { error "place: scan chains not whole" }

write_db $tile_dir/3_place.odb
write_def $tile_dir/3_place.def
write_scan_chains $tile_dir/3_place.def $tile_dir/scan_chains.txt
write_verilog $tile_dir/3_place.v
