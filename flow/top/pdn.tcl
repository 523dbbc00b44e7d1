# ============================================================================
# pdn.tcl                         Top power grid, M1 to M9
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
read_db $build/2_floorplan.odb
source $build/floorplan_data.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD    -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_ME -inst_pattern {u_tile_.*} -pin_pattern {^VDD_ME$} -power
global_connect
puts "taps on VDD_ME: [connect_me_rows]"

# The supply regions stop 50 nm short of the shared VSS rail on their inner
# edge: a region that ends on the rail leaves it to neither grid.
set block [ord::get_db_block]
set unit  [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {region inner} {me_north y0 me_south y1} {
  lassign $regions($region) x0 y0 x1 y1
  set $inner [expr {$inner eq "y0" ? $y0 + 0.05 : $y1 - 0.05}]
  set supply [odb::dbRegion_create $block ${region}_supply]
  odb::dbBox_create $supply {*}[lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $unit)} }]
}

set_voltage_domain -name CORE     -power VDD    -ground VSS -secondary_power VDD_ME
set_voltage_domain -name ME_NORTH -power VDD_ME -ground VSS -region me_north_supply
set_voltage_domain -name ME_SOUTH -power VDD_ME -ground VSS -region me_south_supply

# ----------------------------------------------------------------------------
# Standard cell grid and top straps
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs of 0.312 um every 2.7 um, over the SRAMs as well: at 0.12 um
# every 5.4 um the logic in the SRAM channels and the SRAMs' M4 pins
# reached M8 along too little M5 (20.5 mV on VSS at a clock buffer in a
# channel, run signoff-top-14). The SRAMs keep no straps of their own, so
# that the rows between them and the strips keep theirs.
add_pdn_stripe -grid top -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 0.3 \
  -nets {VDD VSS}

# Over the tile row each M8 strap is centred on a tile M6 strap of its own
# net, one strap to each close pair of M6 straps. M9 follows the bump map.
foreach strap $m8_straps {
  lassign $strap net y width
  add_pdn_stripe -grid top -layer M8 -width $width -pitch $die_height \
    -offset $y -number_of_straps 1 -nets $net
}
add_pdn_stripe -grid top -layer M9 -width [dict get $m9_grid width] \
  -spacing [dict get $m9_grid spacing] -pitch [dict get $m9_grid pitch] \
  -offset [dict get $m9_grid offset] -nets [dict get $m9_grid nets] -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Stacks from M5 to M8 with four rows and, on the 0.312 um straps, four
# columns of cuts at each layer change (16 cuts), at the 80 nm cut pitch
# that keeps V5 to V7 at the deck's spacing (48 nm against 33, 45 and 45).
# Four rows keep the M6 landing 0.27 um high: full arrays under the 1.8 um
# straps would close too many of the M6 tracks that the through bus needs
# over the SRAMs, where M6 is the only horizontal signal layer.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4 -ongrid {M6 M7}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# VDD_ME rows
# ----------------------------------------------------------------------------

# Rails and M5 straps of their own, joined to the top's M9 by a pair of thin
# M8 straps in each strip
define_pdn_grid -name me_rows -voltage_domains {ME_NORTH ME_SOUTH}
add_pdn_stripe -grid me_rows -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid me_rows -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The strips' pairs are 0.216 um wide: at 0.12 um, beside the wider
# always-on pairs, the strips' outer rails found no strap to join.
add_pdn_stripe -grid me_rows -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -nets {VDD_ME VSS}
add_pdn_stripe -grid me_rows -layer M8 -width 0.6 -spacing 0.5 -pitch 12.8 -offset 0.2 \
  -nets {VDD_ME VSS}
add_pdn_connect -grid me_rows -layers {M1 M2}
add_pdn_connect -grid me_rows -layers {M2 M5}
# Two columns of cuts at most on the strips' 0.216 um pairs: three make
# the M7 landing 0.192 um wide, six times M7's minimum width, which the
# deck refuses (M7.W.3, 582 markers in the strips, run signoff-top-16).
add_pdn_connect -grid me_rows -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4 -max_columns 2 \
  -ongrid {M6 M7}
add_pdn_connect -grid me_rows -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The top's M5 pairs cross each SRAM's M4 supply pins every 2.7 um (three
# pairs over a 256x32, six over a 256x128); the SRAM grid joins them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# M7 straps over each tile join its M6 straps to the top's M8 straps. The
# groups are placed so that a VDD strap crosses the middle of the tile's
# full-width VDD straps and a VDD_ME strap the middle of its VDD_ME straps,
# because sign-off's drop analysis draws a block's current from the middle
# of each pin shape.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells {ring_tile} \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 1.454 -pitch 10.88 -offset $tile_m7_offset \
  -nets {VDD VSS VDD_ME VSS}
# The tile's VDD straps at its west and east edges are 13.2 and 5.2 um long
# columns that the groups cross with one VDD strap (the east one only at its
# edge), and in the south engine band they lie under M8 straps of other
# nets. Further VDD straps fill the gaps between the group straps there.
foreach x $tile_edge_m7 {
  add_pdn_stripe -grid tile -layer M7 -width 0.544 -pitch $tile_pitch -offset $x -number_of_straps 1 -nets VDD
}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8}

pdngen
foreach region {me_north_supply me_south_supply} {
  odb::dbRegion_destroy [$block findRegion $region]
}

# The grid builder leaves out a strap that would stand too close to one
# drawn before it, and says nothing. Every M8 strap of the floorplan must
# be there, at its place and width.
set missing {}
foreach strap $m8_straps {
  lassign $strap net y width
  set centre [expr {round($y * $unit)}]
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      if {abs(([$box yMin] + [$box yMax]) - 2 * $centre) <= 2 && [$box getDY] == round($width * $unit)} {
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} { lappend missing "$net $y" }
}
puts "M8 straps of the floorplan: [llength $m8_straps], missing [llength $missing]"
if {[llength $missing]} { error "pdn: M8 straps left out of the grid: $missing" }

# ----------------------------------------------------------------------------
# Shared VSS rails at the strips' inner edges
# ----------------------------------------------------------------------------

# The VSS rail between a strip's last VDD_ME row and the first always-on
# row belongs to the always-on grid, but its M5 straps end at the next VSS
# rail inward, so the shared rail reached the grid only through cells and
# the far ends of the die (2.47 V of static drop on it at sign-off). Each
# always-on VSS strap that ends next to a shared rail is drawn on to it,
# with a copy of the strap's via stack on the next VSS rail, two rows in.
proc join_shared_rail {rail_y inward} {
  global block unit row_height
  set vss   [$block findNet VSS]
  set swire [lindex [$vss getSWires] 0]
  set rail  [expr {round($rail_y * $unit)}]
  set step  [expr {2 * $row_height}]
  set next  [expr {$rail + $inward * $step}]
  set straps {}
  set stacks {}
  foreach sw [$vss getSWires] {
    foreach box [$sw getWires] {
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        if {$cy == $next} { lappend stacks $box }
        continue
      }
      if {[[$box getTechLayer] getName] eq "M3" && $cy == $next} { lappend stacks $box; continue }
      if {[[$box getTechLayer] getName] ne "M5"} continue
      set end [expr {$inward > 0 ? [$box yMin] : [$box yMax]}]
      if {$inward * ($end - $rail) > 0 && $inward * ($end - $rail) < $step} { lappend straps $box }
    }
  }
  set joined 0
  foreach strap $straps {
    set x0 [$strap xMin]
    set x1 [$strap xMax]
    set copies {}
    foreach shape $stacks {
      if {[$shape xMin] < $x0 || [$shape xMax] > $x1} continue
      lappend copies $shape
    }
    if {[llength $copies] == 0} continue
    set dy [expr {$rail - $next}]
    set reach [expr {$rail - $inward * 70}]
    if {$inward > 0} {
      odb::dbSBox_create $swire [$strap getTechLayer] $x0 $reach $x1 [$strap yMin] STRIPE
    } else {
      odb::dbSBox_create $swire [$strap getTechLayer] $x0 [$strap yMax] $x1 $reach STRIPE
    }
    foreach shape $copies {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] vx vy
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        odb::dbSBox_create $swire $via $vx [expr {$vy + $dy}] STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [expr {[$shape yMin] + $dy}] \
          [$shape xMax] [expr {[$shape yMax] + $dy}] STRIPE
      }
    }
    incr joined
  }
  return [list [llength $straps] $joined]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [join_shared_rail [lindex $regions(me_south) 3] 1] found joined
puts "shared VSS rail of the south strip: $joined of $found straps joined"
if {$joined == 0 || $joined < $found} { error "pdn: south shared rail: $joined of $found straps joined" }
lassign [join_shared_rail [lindex $regions(me_north) 1] -1] found joined
puts "shared VSS rail of the north strip: $joined of $found straps joined"
if {$joined == 0 || $joined < $found} { error "pdn: north shared rail: $joined of $found straps joined" }

# ----------------------------------------------------------------------------
# Outer rails of the strips
# ----------------------------------------------------------------------------

# The engine pins stand on M5 at the die's north and south edges, so three
# of four strap pairs of the strips stop two rows short of the outermost
# VDD_ME and VSS rails, which then reached the grid only in the tile
# channels (59 mV along the north VDD_ME rail at sign-off). Each such strap
# is carried on to its outer rail on M3, under the pins, and the strap's
# via onto M2 is copied there. The M3 stub is as wide as the via's M3, so
# that the two make one rectangle, as M3 allows no other shape.
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc join_outer_rail {net rail_y inward} {
  global block unit row_height
  set rail  [expr {round($rail_y * $unit)}]
  set last  [expr {$rail + 2 * $inward * $row_height}]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set straps {}
  set vias {}
  foreach sw [[$block findNet $net] getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] vx vy
        if {$vy == $last && [via_layers $box] eq {M2 M3}} { lappend vias $box }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M5"} continue
      set end [expr {$inward > 0 ? [$box yMin] : [$box yMax]}]
      if {$inward * ($end - $rail) > 0 && $inward * ($end - $last) <= 0} { lappend straps $box }
    }
  }
  set joined 0
  foreach strap $straps {
    foreach via $vias {
      lassign [$via getViaXY] vx vy
      if {$vx < [$strap xMin] || $vx > [$strap xMax]} continue
      set master [$via getBlockVia]
      if {$master eq "NULL"} { set master [$via getTechVia] }
      foreach shape [$master getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M3"} continue
        odb::dbSBox_create $swire [$shape getTechLayer] [expr {$vx + [$shape xMin]}] \
          [expr {min($rail, $last) + [$shape yMin]}] [expr {$vx + [$shape xMax]}] \
          [expr {max($rail, $last) + [$shape yMax]}] STRIPE
      }
      odb::dbSBox_create $swire $master $vx $rail STRIPE
      incr joined
      break
    }
  }
  return [list [llength $straps] $joined]
}

foreach {net north south} [list VDD_ME [expr {$die_height - $row_height / double($unit)}] \
    [expr {$row_height / double($unit)}] VSS $die_height 0.0] {
  lassign [join_outer_rail $net $north -1] found joined
  puts "outer $net rail of the north strip: $joined of $found straps joined"
  if {$joined < $found} { error "pdn: north outer $net rail: $joined of $found straps joined" }
  lassign [join_outer_rail $net $south 1] found joined
  puts "outer $net rail of the south strip: $joined of $found straps joined"
  if {$joined < $found} { error "pdn: south outer $net rail: $joined of $found straps joined" }
}

# ----------------------------------------------------------------------------
# M9 over the west region
# ----------------------------------------------------------------------------

# The west region draws no VDD_ME current but the strips' fill, and its
# VDD bumps feed the SRAMs and the logic there along one M9 strap each.
# Each VDD_ME M9 strap wholly over it becomes a VDD strap: its vias onto
# VDD_ME M8 are removed, and it gets the VDD grid's vias wherever it
# crosses a VDD M8 strap. The floorplan gives those straps feed points.
proc via_at {net layers y height} {
  global block
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_layers $box] ne $layers} continue
      lassign [$box getViaXY] vx vy
      if {$vy == $y && [$box getDY] == $height} {
        set via [$box getBlockVia]
        return [expr {$via eq "NULL" ? [$box getTechVia] : $via}]
      }
    }
  }
  return ""
}

# Moves the pin shapes of one supply net on a layer within a box to another
proc move_pins {from to layer x0 y0 x1 y1} {
  set port [lindex [$to getBTerms] 0]
  set moved 0
  foreach term [$from getBTerms] {
    foreach pin [$term getBPins] {
      set keep {}
      set move {}
      foreach box [$pin getBoxes] {
        set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] >= $x0 && [$box xMax] <= $x1
            && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          lappend move $shape
        } else {
          lappend keep $shape
        }
      }
      if {![llength $move]} continue
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      foreach {owner shapes} [list $term $keep $port $move] {
        if {![llength $shapes]} continue
        set new [odb::dbBPin_create $owner]
        foreach shape $shapes { odb::dbBox_create $new {*}$shape }
        $new setPlacementStatus $status
      }
      incr moved [llength $move]
    }
  }
  return $moved
}

proc west_m9 {limit} {
  global block
  set me [$block findNet VDD_ME]
  set vdd [$block findNet VDD]
  set straps {}
  foreach swire [$me getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box xMax] > $limit} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
    }
  }
  foreach swire [$me getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [lindex [via_layers $box] 1] ne "M9"} continue
      lassign [$box getViaXY] vx vy
      foreach strap $straps {
        if {$vx >= [lindex $strap 0] && $vx <= [lindex $strap 2]} { odb::dbSBox_destroy $box; break }
      }
    }
  }
  set m9 [[ord::get_db_tech] findLayer M9]
  set swire [lindex [$vdd getSWires] 0]
  set rails {}
  foreach sw [$vdd getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set vias 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y1 STRIPE
    set cx [expr {($x0 + $x1) / 2}]
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      if {$rx0 > $x0 || $rx1 < $x1} continue
      set cy [expr {($ry0 + $ry1) / 2}]
      set via [via_at VDD {M8 M9} $cy [expr {$ry1 - $ry0}]]
      if {$via eq ""} { error "pdn: no VDD via onto the M8 strap at [expr {$cy / 1000.0}] um to copy" }
      odb::dbSBox_create $swire $via $cx $cy STRIPE
      incr vias
    }
  }
  # The supply pins that the grid builder put at the straps' ends move along
  set pins 0
  foreach strap $straps {
    incr pins [move_pins $me $vdd M9 {*}$strap]
  }
  return [list [llength $straps] $vias $pins]
}

lassign [west_m9 [expr {round($west_width * $unit)}]] moved vias pins
puts "VDD_ME M9 straps over the west region made VDD: $moved, with $vias vias and $pins pins"
if {$moved == 0 || $vias == 0} { error "pdn: no VDD_ME M9 strap over the west region became VDD" }

# ----------------------------------------------------------------------------
# Fill straps end at the west region
# ----------------------------------------------------------------------------

# The fill straps of the floorplan serve the tiles. Over the west region
# their stacks down to M5 close M6 tracks that the through bus and the SRAM
# interfaces need (with full-length fills, run top-56 read -57.9 ps on the
# through bus into tile 0 after the ECO stage and -60.3 ps at payload SRAM
# 0's address after routing, in the flow's view, against -17.1 and -23.1 ps
# on top-55), so each fill starts at the west region's edge, and its vias,
# stack shapes and supply pin there go.
proc trim_fills {fills limit} {
  global block unit
  set m8 [[ord::get_db_tech] findLayer M8]
  set trimmed 0
  set shapes 0
  foreach fill $fills {
    lassign $fill net y width
    set y0 [expr {round(($y - $width / 2.0) * $unit)}]
    set y1 [expr {round(($y + $width / 2.0) * $unit)}]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cy < $y0 || $cy > $y1} continue
        if {[$box isVia]} {
          if {[via_layers $box] ni {{M5 M6} {M6 M7} {M7 M8} {M8 M9}}} continue
          lassign [$box getViaXY] vx vy
          if {$vx < $limit} { odb::dbSBox_destroy $box; incr shapes }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M8" && [$box yMin] == $y0 && [$box yMax] == $y1 && [$box xMin] < $limit} {
          set x1 [$box xMax]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $m8 $limit $y0 $x1 $y1 STRIPE
          set found 1
        } elseif {$layer in {M6 M7} && [$box xMax] < $limit} {
          odb::dbSBox_destroy $box
          incr shapes
        }
      }
    }
    if {!$found} { error "pdn: fill strap $net $y not found to trim" }
    # The supply pin that the grid builder put at the strap's west end
    foreach term [[$block findNet $net] getBTerms] {
      foreach pin [$term getBPins] {
        set keep {}
        set cut 0
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M8" && [$box xMax] <= $limit
              && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            set cut 1
          } else {
            lappend keep [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {!$cut} continue
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        if {[llength $keep]} {
          set new [odb::dbBPin_create $term]
          foreach shape $keep { odb::dbBox_create $new {*}$shape }
          $new setPlacementStatus $status
        }
        incr shapes
      }
    }
    incr trimmed
  }
  return [list $trimmed $shapes]
}
lassign [trim_fills $m8_fills [expr {round(($west_width - 0.6) * $unit)}]] trimmed shapes
puts "fill straps started at the west region's edge: $trimmed, vias and stack shapes removed: $shapes"

# ----------------------------------------------------------------------------
# M8 over the west region
# ----------------------------------------------------------------------------

# Likewise each VDD_ME M8 strap over the west region: its part there, from
# the west edge to a gap before tile 0, goes to VDD or VSS as the floorplan
# gives (m8_west), with the supply pin at its west end. The grid builder
# then joins those parts to the M9 straps of their net in a pass over the
# shapes as they stand, and to the M5 pairs by stacks of two rows of cuts,
# whose M6 landings close half the tracks of the core's four-row stacks:
# the through bus crosses the SRAMs on M6. The own IR check read VDD 2.30%
# at header SRAM 0 and VSS 2.14% at header SRAM 2 with these parts on
# VDD_ME (top-55); joined to M9 alone, 2.06% and 1.91% (top-59), and with
# the two-row stacks 1.71% at tile 6 and 1.38% (top-60), record "Top power
# grid, fifth pass (trial)".
proc west_m8 {limit gap targets} {
  global block unit
  set me [$block findNet VDD_ME]
  set m8 [[ord::get_db_tech] findLayer M8]
  set pieces {}
  foreach swire [$me getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box xMin] >= $limit} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      set target ""
      foreach pair $targets {
        lassign $pair y net
        if {abs($y - $centre) < 0.002} { set target $net }
      }
      if {$target eq ""} continue
      lappend pieces [list $swire $box $target]
    }
  }
  if {[llength $pieces] != [llength $targets]} {
    error "pdn: [llength $targets] VDD_ME M8 straps over the west region planned, [llength $pieces] found"
  }
  set pins 0
  set spans {}
  foreach piece $pieces {
    lassign $piece swire box target
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend spans [list $y0 $y1]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m8 $limit $y0 $x1 $y1 STRIPE
    set net [$block findNet $target]
    odb::dbSBox_create [lindex [$net getSWires] 0] $m8 $x0 $y0 [expr {$limit - $gap}] $y1 STRIPE
    incr pins [move_pins $me $net M8 $x0 $y0 [expr {$limit - $gap}] $y1]
  }
  # No VDD_ME via may stand under a part that changed net
  foreach swire [$me getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || "M8" ni [via_layers $box]} continue
      lassign [$box getViaXY] vx vy
      if {$vx >= $limit - $gap} continue
      set inside 0
      foreach span $spans {
        lassign $span y0 y1
        if {$vy >= $y0 && $vy <= $y1} { set inside 1 }
      }
      if {!$inside} continue
      error "pdn: a VDD_ME via on M8 at [expr {$vx / double($unit)}], [expr {$vy / double($unit)}] um over the west region"
    }
  }
  return [list [llength $pieces] $pins]
}

proc count_vias {nets} {
  global block
  set counts {}
  foreach name $nets {
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] { if {[$box isVia]} { incr count } }
    }
    lappend counts $count
  }
  return $counts
}

# The gap keeps the deck's 1.0 um between the ends of long M8 wires, and
# the VDD_ME part starts 0.6 um before tile 0.
# The floorplan gives no such part in the fourth pass (TOP_GRID_PASS=4).
if {[llength $m8_west]} {
  set west_cut [expr {round(($west_width - 0.6) * $unit)}]
  lassign [west_m8 $west_cut [expr {round(1.2 * $unit)}] $m8_west] moved pins
  lassign [count_vias {VDD VSS VDD_ME}] vdd_before vss_before me_before
  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_ME
  define_pdn_grid -name west_m8 -existing
  add_pdn_connect -grid west_m8 -layers {M8 M9} -cut_pitch 0.114
  add_pdn_connect -grid west_m8 -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 2 -ongrid {M6 M7}
  pdngen -dont_add_pins
  lassign [count_vias {VDD VSS VDD_ME}] vdd_after vss_after me_after
  puts "VDD_ME M8 straps over the west region given to VDD or VSS: $moved, with $pins pins;\
 vias added VDD [expr {$vdd_after - $vdd_before}], VSS [expr {$vss_after - $vss_before}]"
  if {$me_after != $me_before} { error "pdn: the west pass changed VDD_ME's vias" }
  if {$vdd_after == $vdd_before || $vss_after == $vss_before} { error "pdn: the west pass joined no M8 part" }
}

# ----------------------------------------------------------------------------
# Die edges
# ----------------------------------------------------------------------------

# The through-bus pins stand on M6 at the west and east edges, and the M6 of
# a stack under every VDD and VSS M8 strap came within spacing of 15 of
# them. Stacks from M5 to M8 within a micron of those edges are removed;
# their straps keep the stacks farther in.
set edge [expr {$unit * 1.0}]
set trimmed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[via_layers $box] ni {{M5 M6} {M6 M7} {M7 M8}}} continue
      } elseif {[[$box getTechLayer] getName] ni {M6 M7}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x > $edge && $x < round($die_width * $unit) - $edge} continue
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
puts "stack shapes at the west and east edges removed: $trimmed"

# ----------------------------------------------------------------------------
# Tile supplies
# ----------------------------------------------------------------------------

# Each supply pin of each tile must reach M8 through at least one M7 strap
# of its net that has a via onto the pin's M6 shape and a via up to M8. Over
# a tile, every M8 strap must be centred on an M6 shape of its own net: the
# grid generator adds straps of its own where a net would float, and those
# lie anywhere.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

set pairs 0
set unfed {}
set stray {}
set fewest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ring_tile"} continue
  if {[$inst getOrient] ne "R0"} {
    error "pdn: tile check reads [$inst getName] as R0, found [$inst getOrient]"
  }
  lassign [$inst getLocation] ox oy
  set frame [$inst getBBox]
  set frame [list [$frame xMin] [$frame yMin] [$frame xMax] [$frame yMax]]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[$inst findITerm [$mterm getName]] getNet]
    incr pairs
    if {$net eq "NULL"} {
      lappend unfed "[$inst getName]/[$mterm getName] (no net)"
      continue
    }
    set pins {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        lappend pins [list [expr {$ox + [$shape xMin]}] [expr {$oy + [$shape yMin]}] \
          [expr {$ox + [$shape xMax]}] [expr {$oy + [$shape yMax]}]]
      }
    }
    set straps {}
    set down {}
    set up {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![overlaps $rect $frame]} continue
        if {![$box isVia]} {
          switch [[$box getTechLayer] getName] {
            M7 { lappend straps $rect }
            M8 {
              set centre [expr {([$box yMin] + [$box yMax]) / 2}]
              set under 0
              foreach pin $pins {
                lassign $pin px0 py0 px1 py1
                if {$centre >= $py0 && $centre <= $py1 && [overlaps $rect $pin]} { set under 1; break }
              }
              # Fill straps of the floorplan (m8_fills) stand between the
              # tile's rows by design
              set fill 0
              foreach strap $m8_fills {
                lassign $strap fill_net fill_y fill_width
                if {$fill_net eq [$net getName] && abs(round($fill_y * $unit) - $centre) <= 1
                    && [$box getDY] == round($fill_width * $unit)} { set fill 1 }
              }
              if {!$under && !$fill} { lappend stray "[$inst getName] [$net getName] M8 at [expr {$centre / double($unit)}]" }
            }
          }
          continue
        }
        switch [via_layers $box] {
          {M6 M7} {
            foreach pin $pins {
              if {[overlaps $rect $pin]} { lappend down $rect; break }
            }
          }
          {M7 M8} { lappend up $rect }
        }
      }
    }
    set fed 0
    foreach strap $straps {
      set below 0
      set above 0
      foreach via $down { if {[overlaps $via $strap]} { set below 1; break } }
      foreach via $up { if {[overlaps $via $strap]} { set above 1; break } }
      if {$below && $above} { incr fed }
    }
    if {$fed == 0} { lappend unfed "[$inst getName]/[$mterm getName]" }
    if {$fewest eq "" || $fed < $fewest} { set fewest $fed }
  }
}
puts "tile supply pins: $pairs, unfed [llength $unfed], fewest M7 feeds $fewest, stray M8 straps [llength $stray]"
if {$pairs == 0 || [llength $unfed]} {
  error "pdn: tile supply pins without a path to M8: [lrange $unfed 0 9]"
}
if {[llength $stray]} {
  error "pdn: M8 straps over tiles off their net's M6 straps: [lrange $stray 0 9]"
}

foreach net {VDD VSS VDD_ME} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Every feed point written for sign-off must lie on an M9 strap of its net.
set sources [open $build/power_sources.toml]
set net ""
set points 0
set missed 0
while {[gets $sources line] >= 0} {
  if {[regexp {^(\w+) = \[} $line -> net]} continue
  if {![regexp {\["M9", ([\d.]+), ([\d.]+)\]} $line -> x y]} continue
  incr points
  set px [expr {round($x * $unit)}]
  set py [expr {round($y * $unit)}]
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} {
    incr missed
  }
}
close $sources
puts "bump feed points: $points, off their net's M9 straps: $missed"
if {$points == 0 || $missed > 0} {
  error "pdn: $missed of $points bump feed points miss their straps"
}

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
