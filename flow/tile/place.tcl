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

# Through-bus input buffers stand in the west column at their pin's height.
# Their long M6 wires to the registers in the east column get no repeaters,
# so the bus stays on its straight tracks over the VDD_ME regions.
set west_end [expr {[lindex $plan_core 0] + $plan_column}]
set pairs {}
set bus_nets {}
foreach bterm [[block] getBTerms] {
    if {![string match w_tbus_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set buffer [$iterm getInst]
        $buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
        lappend pairs [list $buffer [pin_y $bterm]]
        foreach out [$buffer getITerms] {
            if {[$out isOutputSignal]} { lappend bus_nets [[$out getNet] getName] }
        }
    }
}
puts "place: [pack_column $pairs [lindex $plan_core 0] $west_end] through-bus input buffers in the west column"
set_dont_touch [get_nets $bus_nets]

# ----------------------------------------------------------------------------
# Global placement and repair
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.68
puts "place: [adopt_new_cells] cells from timing-driven placement joined a VDD_ME region"

estimate_parasitics -placement
repair_design
puts "place: [adopt_new_cells] repair buffers joined a VDD_ME region"

# Setup repair before the tree, with the timing that the report stage reads
repair_timing -setup -skip_pin_swap
puts "place: [adopt_new_cells] timing repair cells joined a VDD_ME region"

# ----------------------------------------------------------------------------
# Legalization and checks
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

connect_supplies
if {[check_supplies place]} { error "place: cells on the wrong supply or region" }

write_db $tile_dir/3_place.odb
write_def $tile_dir/3_place.def
write_verilog $tile_dir/3_place.v
