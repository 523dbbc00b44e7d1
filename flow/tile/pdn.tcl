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

# M6 straps of every domain lie on one pitch and offset across the die, so
# the through bus runs straight over the VDD_ME regions between them. The
# VDD_ME straps on M5 sit half a pitch from the always-on ones.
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
pdngen

# Joins the two VDD_ME regions in metal: each VDD_ME strap on M5 of the
# south region is carried across the band to its twin in the north region.
set me_net [[block] findNet VDD_ME]
set ends {}
foreach wire [$me_net getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        dict lappend ends [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
}
set bridge [odb::dbSWire_create $me_net ROUTED]
set bridges 0
dict for {span heights} $ends {
    set south_top [tcl::mathfunc::min {*}[lmap h $heights { lindex $h 1 }]]
    set north_low [tcl::mathfunc::max {*}[lmap h $heights { lindex $h 0 }]]
    if {$north_low <= $south_top} continue
    odb::dbSBox_create $bridge [[ord::get_db_tech] findLayer M5] [lindex $span 0] $south_top \
        [lindex $span 1] $north_low STRIPE
    incr bridges
}
puts "pdn: $bridges VDD_ME straps carried across the band"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

foreach net {VDD VDD_ME VSS} { check_power_grid -net $net }
if {[check_supplies pdn]} { error "pdn: cells on the wrong supply" }

write_db $tile_dir/2_pdn.odb
write_def $tile_dir/2_pdn.def
