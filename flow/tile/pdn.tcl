# ============================================================================
# pdn.tcl                         Power grid of VDD, VDD_ME and VSS
# ============================================================================

source flow/tile/common.tcl
read_views
read_db $tile_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

connect_supplies
if {[check_supplies floorplan]} { error "pdn: cells on the wrong supply" }

# ----------------------------------------------------------------------------
# Domains and grids
# ----------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS
foreach name $me_regions {
    set_voltage_domain -name $name -region $name -power VDD_ME -ground VSS
}

# M6 straps of every domain lie on one pitch. The always-on and south ones
# share one offset across the die, which the through-bus pins keep clear
# of; the north region's pairs are centred in it, four where the die's
# offset left three. The VDD_ME straps on M5 sit half a pitch from the
# always-on ones.
lassign $plan_m5_strap m5_width m5_spacing m5_pitch
lassign $plan_m6_strap m6_width m6_spacing m6_pitch
foreach {grid domain offsets} [list core_grid CORE core \
                                    me_north_grid me_north me_north \
                                    me_south_grid me_south me_south] {
    define_pdn_grid -name $grid -voltage_domains $domain -pins M6
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $m5_pitch -offset [dict get $plan_m5_offset $offsets]
    add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing $m6_spacing \
        -pitch $m6_pitch -offset [dict get $plan_m6_offset $offsets]
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

# Second M5 pair in each pitch of every grid
foreach {grid offsets} {core_grid core_second me_north_grid me_north_second me_south_grid me_south_second} {
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $m5_pitch -offset [dict get $plan_m5_offset $offsets]
}
pdngen

# Joins the two VDD_ME regions in metal: each VDD_ME strap on M5 of the
# south region is carried across the band to its twin in the north region.
# The second pairs lie in line with the band's always-on pairs and are not.
set me_net [[block] findNet VDD_ME]
set ends {}
foreach wire [$me_net getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        dict lappend ends [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
}
set always_on {}
foreach wire [[[block] findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend always_on [list [$box xMin] [$box xMax]]
    }
}
set bridge [odb::dbSWire_create $me_net ROUTED]
set bridges 0
dict for {span heights} $ends {
    set south_top [tcl::mathfunc::min {*}[lmap h $heights { lindex $h 1 }]]
    set north_low [tcl::mathfunc::max {*}[lmap h $heights { lindex $h 0 }]]
    if {$north_low <= $south_top} continue
    lassign $span xmin xmax
    if {[llength [lmap strap $always_on {
        if {[lindex $strap 1] < $xmin || [lindex $strap 0] > $xmax} continue
        set strap
    }]]} continue
    odb::dbSBox_create $bridge [[ord::get_db_tech] findLayer M5] [lindex $span 0] $south_top \
        [lindex $span 1] $north_low STRIPE
    incr bridges
}
puts "pdn: $bridges VDD_ME straps carried across the band"

# The VSS straps of the always-on grid in the band stop one rail short of
# its top and bottom edges, so the VSS rails on those edges were fed by the
# VDD_ME grids alone and dropped most. Each such strap is carried onto both
# edge rails, with the via stack of its nearest rail copied there.
lassign $plan_band band_llx band_lly band_urx band_ury
set band_low [dbu $band_lly]
set band_high [dbu $band_ury]
set vss_net [[block] findNet VSS]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
set stacks {}
foreach wire [$vss_net getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia]} {
            lassign [$box getViaXY] x y
            set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
            dict lappend stacks $x [list $y via $via]
            continue
        }
        lassign [corners $box] xmin ymin xmax ymax
        set layer [$box getTechLayer]
        if {[$layer getName] in {M3 M4}} {
            set x [expr {($xmin + $xmax) / 2}]
            set y [expr {($ymin + $ymax) / 2}]
            dict lappend stacks $x [list $y patch $layer [expr {$xmin - $x}] [expr {$ymin - $y}] \
                                        [expr {$xmax - $x}] [expr {$ymax - $y}]]
            continue
        }
        if {$layer ne $m5 || $ymin <= $band_low || $ymax >= $band_high} continue
        lappend straps [list $xmin $ymin $xmax $ymax]
    }
}
set overhang [dbu 0.023]
set reach [odb::dbSWire_create $vss_net ROUTED]
foreach strap $straps {
    lassign $strap xmin ymin xmax ymax
    set x [expr {($xmin + $xmax) / 2}]
    odb::dbSBox_create $reach $m5 $xmin [expr {$band_low - $overhang}] $xmax $ymin STRIPE
    odb::dbSBox_create $reach $m5 $xmin $ymax $xmax [expr {$band_high + $overhang}] STRIPE
    set stack [dict get $stacks $x]
    set rails [lsort -integer -unique [lmap part $stack {
        if {[lindex $part 1] eq "patch"} { lindex $part 0 } else continue
    }]]
    foreach {edge nearest} [list $band_low [lindex $rails 0] $band_high [lindex $rails end]] {
        foreach part $stack {
            lassign $part y kind what dx1 dy1 dx2 dy2
            if {$y != $nearest} continue
            if {$kind eq "via"} {
                odb::dbSBox_create $reach $what $x $edge STRIPE
            } else {
                odb::dbSBox_create $reach $what [expr {$x + $dx1}] [expr {$edge + $dy1}] \
                    [expr {$x + $dx2}] [expr {$edge + $dy2}] STRIPE
            }
        }
    }
}
puts "pdn: [llength $straps] VSS straps of the band carried onto its edge rails"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

foreach net {VDD VDD_ME VSS} { check_power_grid -net $net }
if {[check_supplies pdn]} { error "pdn: cells on the wrong supply" }

write_db $tile_dir/2_pdn.odb
write_def $tile_dir/2_pdn.def
