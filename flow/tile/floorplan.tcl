# ============================================================================
# floorplan.tcl                   Die, rows, supply regions, taps and pins
# ============================================================================

source flow/tile/common.tcl
read_views
read_verilog $tile_dir/synth.v
link_design ring_tile
read_constraints

# Kit cells behind the clock_gate and iso_clamp wrappers keep their size
# and flavour through every repair
set wrapped [concat [get_cells -quiet -filter "ref_name == ICGx2_ASAP7_75t_L" *.u_icg] \
                    [get_cells -quiet -filter "ref_name == AND2x2_ASAP7_75t_L" *.u_and]]
set_dont_touch $wrapped
puts "floorplan: [llength $wrapped] wrapper cells kept"

# Synthesized cells keep the domain of their module. Only cells that the
# flow adds later follow their driver into a region, so the always-on
# logic behind a clamp can't be pulled into VDD_ME.
foreach inst [[block] getInsts] {
    odb::dbBoolProperty_create $inst synthesized 1
}

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $plan_die -core_area $plan_core -site asap7sc7p5t
source $env(KIT_TRACKS)

# Rows beside the VDD_ME regions are cut into three pieces, so that no
# always-on cell abuts a VDD_ME cell and their VDD rails stay apart.
set west_end [expr {[lindex $plan_core 0] + $plan_column_west}]
set east_end [expr {[lindex $plan_core 2] - $plan_column_east}]
set cut 0
foreach row [[block] getRows] {
    lassign [corners [$row getBBox]] llx lly urx ury
    set y [microns [expr {($lly + $ury) / 2}]]
    if {![inside $plan_me_north [lindex $plan_me_north 0] $y]
        && ![inside $plan_me_south [lindex $plan_me_south 0] $y]} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set step [$site getWidth]
    set pieces [list \
        [list $llx [dbu $west_end]] \
        [list [dbu [lindex $plan_me_north 0]] [dbu [lindex $plan_me_north 2]]] \
        [list [dbu $east_end] $urx]]
    odb::dbRow_destroy $row
    foreach piece $pieces suffix {w m e} {
        lassign $piece low high
        odb::dbRow_create [block] ${name}_$suffix $site $low $lly $orient HORIZONTAL \
            [expr {($high - $low) / $step}] $step
    }
    incr cut
}
puts "floorplan: $cut rows cut beside the VDD_ME regions"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name. Both have only QN, so the logic keeps its polarity. A master
# with more pins can't be swapped in place, so the cell is made anew. SI
# and SE stay open until the chains are stitched after a first placement.
set swapped 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} $master -> drive flavour]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "floorplan: no scan twin of $master" }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    odb::dbBoolProperty_create $scan synthesized 1
    incr swapped
}
set plain [lmap inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]]
        && ![string match ICG* [[$inst getMaster] getName]]} { $inst } else continue
}]
if {[llength $plain]} { error "floorplan: [llength $plain] flops without a scan twin" }
puts "floorplan: $swapped flops swapped for scan flops"

# ----------------------------------------------------------------------------
# VDD_ME regions
# ----------------------------------------------------------------------------

foreach name $me_regions {
    lassign [region_box $name] llx lly urx ury
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
    $region setRegionType EXCLUSIVE
    odb::dbGroup_create $region $name
}

set assigned 0
set missing 0
set file [open $tile_dir/me_groups.txt]
while {[gets $file line] >= 0} {
    lassign $line name region
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { incr missing; continue }
    [[block] findGroup $region] addInst $inst
    incr assigned
}
close $file
if {$missing} { error "floorplan: $missing cells of the region list are not in the netlist" }
foreach name $me_regions {
    puts "floorplan: [llength [[[block] findGroup $name] getInsts]] cells in $name"
}

# ----------------------------------------------------------------------------
# Taps and pins
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
source $tile_dir/pins.tcl

# ----------------------------------------------------------------------------
# Through-bus registers in the west column
# ----------------------------------------------------------------------------

# Each register stands at its input pin's height, so the 140 um crossing of
# the tile lies between the register and the east pin, on the path between
# tiles that has the whole cycle.
set pairs {}
foreach bterm [[block] getBTerms] {
    if {![string match w_tbus_* [$bterm getName]]} continue
    set register [register_ahead [$bterm getNet]]
    if {$register eq ""} { error "floorplan: no register ahead of [$bterm getName]" }
    lappend pairs [list $register [pin_y $bterm]]
}
puts "floorplan: [pack_column $pairs [lindex $plan_core 0] $west_end] through-bus registers in the west column"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $tile_dir/2_floorplan.odb
write_def $tile_dir/2_floorplan.def
