# ============================================================================
# cts.tcl                         Clock trees and repair at two corners
# ============================================================================

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/timing.tcl
read_db $build/3_place.odb
source $build/floorplan_data.tcl
read_constraints
read_wire_values
set_dont_use $::env(KIT_DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7

set block   [ord::get_db_block]
set unit    [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Clock cells, repeater spacing in um and the nominal delay stage in ps
set buffer            BUFx16f_ASAP7_75t_SL
set drop_buffer       BUFx2_ASAP7_75t_L
set foot_buffer       BUFx6f_ASAP7_75t_L
set leaf_buffer       BUFx24_ASAP7_75t_L
set delay_buffer      BUFx2_ASAP7_75t_L
set sram_buffer       BUFx4f_ASAP7_75t_L
set sram_delay_stages 2
set repeat            100.0
set delay_nominal     20.0

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Taken stretches of each row, in database units, keyed by the row's y
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set taken [dict create]
set fixed [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
    if {[$inst isFixed]} { dict lappend fixed $y [list [$box xMin] [$box xMax]] }
  }
}

# Nearest free place to {x y} on the rows within area {x0 y0 x1 y1}, by the
# sum of the distances along x and y, and that row's orientation; the place
# is then taken. With others_move, the movable cells that stand there are
# left to the legalizer to move.
proc free_site {master x y area {others_move 0}} {
  global block unit taken fixed regions
  lassign [lmap v $area { expr {round($v * $unit)} }] area_x0 area_y0 area_x1 area_y1

  # Clock cells are always-on, so the VDD_ME rows of both strips are out
  set area_y0 [expr {max($area_y0, round([lindex $regions(me_south) 3] * $unit))}]
  set area_y1 [expr {min($area_y1, round([lindex $regions(me_north) 1] * $unit))}]
  set width  [$master getWidth]
  set want_x [expr {round($x * $unit)}]
  set want_y [expr {round($y * $unit)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $area_y0 || [$box yMax] > $area_y1} continue
    if {[$box xMax] <= $area_x0 || [$box xMin] >= $area_x1} continue
    set rise [expr {abs([$box yMin] - $want_y)}]
    if {$best ne "" && $rise >= [lindex $best 0]} continue
    set site [$row getSpacing]
    set origin [$box xMin]
    set first [expr {max(0, ($area_x0 - $origin + $site - 1) / $site)}]
    set last [expr {(min([$box xMax], $area_x1) - $width - $origin) / $site}]
    if {$last < $first} continue
    set start [expr {max($first, min($last, round(double($want_x - $origin) / $site)))}]
    set stands [expr {$others_move ? $fixed : $taken}]
    set used [expr {[dict exists $stands [$box yMin]] ? [dict get $stands [$box yMin]] : {}}]
    set found ""
    for {set step 0} {$step <= $last - $first} {incr step} {
      foreach k [list [expr {$start - $step}] [expr {$start + $step}]] {
        if {$k < $first || $k > $last} continue
        set x0 [expr {$origin + $k * $site}]
        set x1 [expr {$x0 + $width}]
        set clear 1
        foreach stretch $used {
          if {$x0 < [lindex $stretch 1] && $x1 > [lindex $stretch 0]} { set clear 0; break }
        }
        if {$clear} { set found $x0; break }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} continue
    set distance [expr {abs($found - $want_x) + $rise}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $found [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "cts: no free site near ($x, $y) in $area"
  }
  lassign $best distance site_x site_y orient
  foreach name {taken fixed} {
    dict lappend $name $site_y [list $site_x [expr {$site_x + $width}]]
  }
  list $site_x $site_y $orient
}

# ----------------------------------------------------------------------------
# Trunk and balanced tree to the tiles
# ----------------------------------------------------------------------------

# One placed, fixed clock buffer driving a new net. Trunk buffers go on the
# always-on rows of the north strip, over the tiles, or in the west region
# at the same height.
set strip [list 0.0 [lindex $regions(clock_strip) 1] $die_width [lindex $regions(me_north) 1]]
proc clock_buffer {name x y input {cell ""} {area ""} {others_move 0}} {
  global block buffer strip
  if {$cell eq ""} { set cell $buffer }
  if {$area eq ""} { set area $strip }
  make_instance $name $cell
  make_net ${name}_out
  connect_pin $input $name/A
  connect_pin ${name}_out $name/Y
  set inst [$block findInst $name]
  lassign [free_site [$inst getMaster] $x $y $area $others_move] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
  return ${name}_out
}

# Buffer at x1, with repeaters on the way from x0, none further than repeat
proc clock_branch {name x0 x1 y input {cell ""}} {
  global repeat
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $repeat)))}]
  set net $input
  for {set i 1} {$i < $stages} {incr i} {
    set net [clock_buffer ${name}_r$i [expr {$x0 + ($x1 - $x0) * $i / $stages}] $y $net]
  }
  return [clock_buffer $name $x1 $y $net $cell]
}

set clock_net [get_nets -of_objects [get_ports clk]]
set tile_pins {}
foreach k {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_tile_$k/clk]
  disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
  lappend tile_pins $pin
}

# The SRAM clock pins leave the port net here and join the register tree
# once it is built, so that the tree builder does not balance them as
# macros against the tiles.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  $iterm disconnect
  lappend srams $iterm
}

# The clock pin stands on the north edge over the root
set net [clock_buffer clk_root $clock_root $trunk_y [get_full_name $clock_net]]

# Two, four, then eight nodes, one over each channel west of a tile
set parents [list $clock_root $net]
foreach level $clock_levels depth {1 2 3} {
  set nodes {}
  set index 0
  foreach x $level {
    lassign [lrange $parents [expr {($index / 2) * 2}] [expr {($index / 2) * 2 + 1}]] parent_x input
    set cell [expr {$depth == 3 ? $drop_buffer : ""}]
    lappend nodes $x [clock_branch clk_tree_${depth}_$index $parent_x $x $trunk_y $input $cell]
    incr index
  }
  set parents $nodes
}

# A strong leaf buffer in each channel right beside the tile's clock pin
# drives the pin. It was sized for the placed tile's whole clock net (some
# 760 fF); the built tile's pin is a light tree input. Logic in its place
# is moved by the legalizer. Each node drops down the channel to a small
# buffer at the foot.
set tile_x0 [lindex [lindex $macro_places 0] 1]
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set leaf_width [expr {[$leaf_master getWidth] / double($unit)}]
set leaf_height [expr {[$leaf_master getHeight] / double($unit)}]
foreach k {0 1 2 3 4 5 6 7} {
  set pin [lindex $tile_pins $k]
  set pin_x [expr {$tile_x0 + $k * $tile_pitch}]
  set pin_y [expr {[lindex [[[$block findInst u_tile_$k] findITerm clk] getAvgXY] 2] / double($unit)}]
  set area [list [expr {$pin_x - $channel}] [lindex $regions(south_spare) 3] $pin_x [lindex $regions(clock_strip) 1]]
  set foot [clock_buffer clk_foot_$k [expr {$pin_x - 2 * $leaf_width}] [expr {$pin_y - $leaf_height / 2}] \
    [lindex $parents [expr {$k * 2 + 1}]] $foot_buffer $area]
  set leaf [clock_buffer clk_leaf_$k [expr {$pin_x - $leaf_width}] [expr {$pin_y - $leaf_height / 2}] \
    $foot $leaf_buffer $area 1]
  connect_pin $leaf $pin
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------

# The top's sinks hang on two taps beside tile 0's node over the channel,
# fed through a common tap from that node's input: one for the clock
# gates, one for the registers that no gate drives. Each gets a tree of its
# own. The tree builder balances neither against the other, so delay
# stages are added once the trees are built.
set tap_input [[[$block findInst clk_tree_3_0] findITerm A] getNet]
set tap_x [expr {$west_width - 4.0}]
set top_tap [clock_buffer clk_top_tap $tap_x $trunk_y [$tap_input getName] $delay_buffer]
set gate_tap [$block findNet [clock_buffer clk_gate_tap $tap_x $trunk_y $top_tap]]
set register_tap [$block findNet [clock_buffer clk_register_tap $tap_x $trunk_y $top_tap]]
set port_net [$block findNet [get_full_name $clock_net]]
set gates {}
set moved 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_root"} continue
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $gate_tap
    lappend gates $inst
  } else {
    $iterm connect $register_tap
    incr moved
  }
}
puts "cts: registers on the tap $moved, clock gates [llength $gates]"

# ----------------------------------------------------------------------------
# Trees of the top
# ----------------------------------------------------------------------------

# Both tap nets and every clock gate's output are listed, or the trunk
# would be buffered again and the gated registers left without a tree.
set tree_nets [list [$register_tap getName] [$gate_tap getName]]
foreach inst $gates {
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}

estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets {*}$cts_options
detailed_placement
puts "cells on VDD_ME: [connect_me_rows]"

# ----------------------------------------------------------------------------
# SRAM clock pins and the forwarded clock on the register tree
# ----------------------------------------------------------------------------

# Nets below a clock net, through buffers and inverters, that drive
# register or clock gate clock pins
proc leaf_nets {net} {
  set leaves {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$iterm_out getNet]]
        }
      }
    } elseif {[regexp {^(DFF|SDF|ICG)} $master]} {
      incr loads
    }
  }
  if {$loads} { lappend leaves $net }
  return $leaves
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
  }
  error "cts: [$net getName] has no driver"
}

# The leaf whose driver stands nearest to an instance pin
proc nearest_leaf {leaves iterm} {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  foreach net $leaves {
    lassign [driver_xy $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  return [lindex $best 1]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed through two
# delay stages from the nearest leaf of the clock gates' tree. The SRAM is
# then clocked a little ahead of the registers, against its hold time of
# 50 ps, and its pin, at the far end of the macro, is not left on a long
# wire of the registers' tree.
set gate_leaves [leaf_nets $gate_tap]
set sram_stages [dict create]
foreach iterm $srams {
  set inst [$iterm getInst]
  set name clk_sram_[lindex [split [$inst getName] .] 1]
  lassign [lmap v [lrange [$iterm getAvgXY] 1 2] { expr {$v / double($unit)} }] pin_x pin_y
  set side [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.0}]
  set area [list [expr {$pin_x - 8.0}] [expr {$pin_y - 6.0}] [expr {$pin_x + 8.0}] [expr {$pin_y + 6.0}]]
  set leaf [nearest_leaf $gate_leaves $iterm]
  set net [$leaf getName]
  for {set stage 1} {$stage <= $sram_delay_stages} {incr stage} {
    set net [clock_buffer ${name}_d$stage [expr {$pin_x + $side * 3.0}] $pin_y $net $delay_buffer $area]
  }
  set output [clock_buffer $name [expr {$pin_x + $side * 1.0}] $pin_y $net $sram_buffer $area 1]
  $iterm connect [$block findNet $output]
  dict set sram_stages $name [list $sram_delay_stages [expr {$pin_x + $side * 3.0}] $pin_y $area]
  puts "cts: [$inst getName]/clk by $name on [$leaf getName]"
}

# The forwarded clock's port buffer moves from the gate's output to the
# nearest leaf of the AXI tree, so that s_axi_aclk leaves the top about
# when the AXI registers are clocked.
set aclk_gate [$block findInst u_clk_div.u_aclk_gate.u_icg]
set aclk_leaves [leaf_nets [[$aclk_gate findITerm GCLK] getNet]]
set port_buffer [[lindex [[[$block findBTerm s_axi_aclk] getNet] getITerms] 0] getInst]
set port_input [$port_buffer findITerm A]
set leaf [nearest_leaf $aclk_leaves $port_input]
$port_input disconnect
$port_input connect $leaf
puts "cts: s_axi_aclk buffer [$port_buffer getName] on [$leaf getName], [llength $aclk_leaves] aclk leaves"

# ----------------------------------------------------------------------------
# Built tree
# ----------------------------------------------------------------------------

# Port budgets follow the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register groups and delay stages
# ----------------------------------------------------------------------------

set free_leaves [lmap net [leaf_nets $register_tap] { $net getName }]

# Mean arrival of the registers that no gate drives, and of the gated ones
proc register_means {{corner slow}} {
  global free_leaves
  set free {}
  set gated {}
  dict for {pin latency} [register_latencies clk $corner] {
    if {[get_full_name [get_nets -of_objects $pin]] in $free_leaves} {
      lappend free $latency
    } else {
      lappend gated $latency
    }
  }
  list [mean $free] [mean $gated]
}

# Buffers between a tap and its feed, named after the tap
set delay_stages [dict create clk_register_tap 0 clk_top_tap 0]
proc delay_tap {name count} {
  global block tap_x trunk_y delay_buffer delay_stages
  set tap [$block findInst $name]
  set tap_pin [$tap findITerm A]
  $tap setDoNotTouch 0
  for {set i 0} {$i < $count} {incr i} {
    dict incr delay_stages $name
    set output [clock_buffer ${name}_delay_[dict get $delay_stages $name] $tap_x $trunk_y \
      [[$tap_pin getNet] getName] $delay_buffer]
    $tap_pin disconnect
    $tap_pin connect [$block findNet $output]
  }
  $tap setDoNotTouch 1
}

proc undelay_tap {name count} {
  global block delay_stages
  set tap [$block findInst $name]
  set tap_pin [$tap findITerm A]
  $tap setDoNotTouch 0
  for {set i 0} {$i < $count && [dict get $delay_stages $name] > 0} {incr i} {
    set stage [$block findInst ${name}_delay_[dict get $delay_stages $name]]
    set output [[$stage findITerm Y] getNet]
    set input [[$stage findITerm A] getNet]
    $tap_pin disconnect
    $stage setDoNotTouch 0
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    $tap_pin connect $input
    dict incr delay_stages $name -1
  }
  $tap setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Gated trees delayed to the median of them
# ----------------------------------------------------------------------------

# The tree builder gives each gate's tree the depth that its registers
# need, two to four levels, so that the gated registers spread over some
# 60 ps. Gates whose registers come early get delay stages ahead of their
# clock pin, placed beside the gate.
set gate_of [dict create]
foreach gate $gates {
  foreach net [leaf_nets [[$gate findITerm GCLK] getNet]] {
    dict set gate_of [$net getName] $gate
  }
}
set per_gate [dict create]
dict for {pin latency} [register_latencies clk slow] {
  set leaf [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $gate_of $leaf]} { dict lappend per_gate [dict get $gate_of $leaf] $latency }
}
set gate_means [lsort -real [lmap {gate latencies} $per_gate { mean $latencies }]]
set gate_target [lindex $gate_means [expr {[llength $gate_means] / 2}]]
set gate_stages 0
dict for {gate latencies} $per_gate {
  set count [expr {round(($gate_target - [mean $latencies]) / $delay_nominal)}]
  if {$count <= 0} continue
  set clock_pin [$gate findITerm CLK]
  lassign [lmap v [lrange [$clock_pin getAvgXY] 1 2] { expr {$v / double($unit)} }] gate_x gate_y
  set area [list [expr {$gate_x - 10.0}] [expr {$gate_y - 10.0}] [expr {$gate_x + 10.0}] [expr {$gate_y + 10.0}]]
  for {set i 0} {$i < $count} {incr i} {
    incr gate_stages
    set output [clock_buffer clk_gate_delay_$gate_stages $gate_x $gate_y \
      [[$clock_pin getNet] getName] $delay_buffer $area]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $output]
  }
}
estimate_parasitics -placement
puts [format "cts: gated trees from %.1f to %.1f ps, %d delay stages toward %.1f ps" \
  [lindex $gate_means 0] [lindex $gate_means end] $gate_stages $gate_target]

# ----------------------------------------------------------------------------
# Registers without a gate, delayed to the gated ones
# ----------------------------------------------------------------------------

# A first guess from a nominal stage delay, then one correction from the
# delay that the stages were found to give
lassign [register_means] free gated
set gap [expr {$gated - $free}]
puts [format "cts: registers without a gate %.1f ps, gated %.1f ps" $free $gated]
if {$gap > $delay_nominal / 2} {
  set first [expr {round($gap / $delay_nominal)}]
  delay_tap clk_register_tap $first
  estimate_parasitics -placement
  lassign [register_means] free gated
  set stage [expr {($gap - ($gated - $free)) / $first}]
  set more [expr {round(($gated - $free) / $stage)}]
  if {$more > 0} {
    delay_tap clk_register_tap $more
  } elseif {$more < 0} {
    undelay_tap clk_register_tap [expr {-$more}]
  }
  if {$more != 0} {
    estimate_parasitics -placement
    lassign [register_means] free gated
  }
  puts [format "cts: %d delay stages of %.1f ps, registers without a gate %.1f ps, gated %.1f ps" \
    [dict get $delay_stages clk_register_tap] $stage $free $gated]
  lassign [register_means fast] free gated
  puts [format "cts: fast corner, registers without a gate %.1f ps, gated %.1f ps" $free $gated]
}

# ----------------------------------------------------------------------------
# Top's trees delayed to the tiles' registers
# ----------------------------------------------------------------------------

# A tile's registers are clocked its insertion delay after its pin, so the
# top's trees, which leave from the tiles' node, come early. Stages in
# front of the common tap move every sink of the top together. A stage
# gains less at the fast corner than at the slow one, in another ratio than
# the tile's insertion, so the count is the one that leaves tiles 0 and 7
# nearest the registers' mean at the worse corner, by the stage delays
# that a first guess shows.
proc end_offsets {} {
  set found {}
  foreach corner {slow fast} {
    set offsets [tile_offsets $corner]
    lappend found [lindex $offsets 0] [lindex $offsets 7]
  }
  return $found
}

set before [end_offsets]
set first [expr {max(1, round([mean [lrange $before 0 1]] / $delay_nominal))}]
delay_tap clk_top_tap $first
estimate_parasitics -placement
set after [end_offsets]
set stage_slow [expr {([mean [lrange $before 0 1]] - [mean [lrange $after 0 1]]) / $first}]
set stage_fast [expr {([mean [lrange $before 2 3]] - [mean [lrange $after 2 3]]) / $first}]
set best ""
for {set count 0} {$count <= 2 * $first + 2} {incr count} {
  set worst 0.0
  foreach offset $before stage [list $stage_slow $stage_slow $stage_fast $stage_fast] {
    set worst [expr {max($worst, abs($offset - $count * $stage))}]
  }
  if {$best eq "" || $worst < [lindex $best 1]} { set best [list $count $worst] }
}
lassign $best count worst

# The tiles' registers may lead the top's by whole stages (TILE_LEAD_STAGES),
# for the paths from a tile into the top's registers. A lead of one stage
# served while tile 0's status chain fed the event counters' adders
# straight (3.4 ps of slack in sign-off run signoff-top-5); with registers
# in front of the adders those paths kept 54 ps, and the routed tiles came
# 36 to 38 ps before the top's mean, so that engine inputs into the tiles
# missed setup by up to 9.8 ps at sign-off (run top-66, lead of one stage).
set lead $::env(TILE_LEAD_STAGES)
incr count $lead
set worst [expr {$worst + $lead * $stage_slow}]
if {$count > $first} {
  delay_tap clk_top_tap [expr {$count - $first}]
} elseif {$count < $first} {
  undelay_tap clk_top_tap [expr {$first - $count}]
}
estimate_parasitics -placement
puts [format "cts: tiles 0 and 7 from the registers' mean %s ps at slow, %s ps at fast" \
  [lmap v [lrange $before 0 1] { format %+.1f $v }] [lmap v [lrange $before 2 3] { format %+.1f $v }]]
puts [format "cts: %d common delay stages of %.1f ps at slow, %.1f ps at fast, %d of them the tiles' lead, worst %.1f ps expected" \
  $count $stage_slow $stage_fast $lead $worst]

# ----------------------------------------------------------------------------
# SRAM clocks ahead of their input registers
# ----------------------------------------------------------------------------

# The macros need 50 ps of hold at the fast corner and their input
# registers stand beside them, so each SRAM's clock pin is to come about
# 50 ps before the mean clock of the registers that drive its pins. Delay
# stages in front of its buffer are taken away or added to come nearest.
set sram_lead 50.0
set register_fast [dict create]
dict for {pin latency} [register_latencies clk fast] {
  dict set register_fast [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] $latency
}
proc sram_clock_lead {iterm} {
  global register_fast
  set inst [$iterm getInst]
  set found {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "clk" || [$pin getNet] eq "NULL"} continue
    set register [register_behind [$pin getNet]]
    if {$register eq ""} continue
    set key [string map {\\ ""} [$register getName]]
    if {[dict exists $register_fast $key]} { lappend found [dict get $register_fast $key] }
  }
  if {![llength $found]} { return "" }
  expr {[mean $found] - [arrival [get_pins [$inst getName]/clk] clk fast]}
}

proc set_sram_stages {name count} {
  global block delay_buffer sram_stages
  lassign [dict get $sram_stages $name] now x y area
  set buffer [$block findInst $name]
  set input [$buffer findITerm A]
  $buffer setDoNotTouch 0
  while {$now > $count} {
    set stage [$block findInst ${name}_d$now]
    set feed [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    $input disconnect
    $stage setDoNotTouch 0
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    $input connect $feed
    incr now -1
  }
  while {$now < $count} {
    incr now
    set output [clock_buffer ${name}_d$now $x $y [[$input getNet] getName] $delay_buffer $area]
    $input disconnect
    $input connect [$block findNet $output]
  }
  $buffer setDoNotTouch 1
  dict set sram_stages $name [list $now $x $y $area]
}

estimate_parasitics -placement
foreach iterm $srams {
  set name clk_sram_[lindex [split [[$iterm getInst] getName] .] 1]
  set lead [sram_clock_lead $iterm]
  if {$lead eq ""} continue
  set stage_in  [arrival [get_pins ${name}_d1/A] clk fast]
  set stage_out [arrival [get_pins ${name}_d1/Y] clk fast]
  set stage [expr {$stage_out - $stage_in}]
  set count [expr {max(0, [lindex [dict get $sram_stages $name] 0] + round(($lead - $sram_lead) / $stage))}]
  set_sram_stages $name $count
}
estimate_parasitics -placement
foreach iterm $srams {
  set name clk_sram_[lindex [split [[$iterm getInst] getName] .] 1]
  set lead [sram_clock_lead $iterm]
  if {$lead eq ""} continue
  puts [format "cts: %s %d delay stages, clock %.1f ps ahead of its input registers at fast" \
    [[$iterm getInst] getName] [lindex [dict get $sram_stages $name] 0] $lead]
}

# Budgets again, from the balanced tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set window 30.0
set misses [report_clock_balance $reports/4_cts_clock.rpt $window]
tee -quiet -file $reports/4_cts_skew.rpt {report_clock_skew -digits 1}
if {[llength $misses]} {
  error "cts: over $window ps from the registers' mean: $misses"
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW)/scan.tcl
puts "cts: scan chains stitched again, [stitch_by_leaf] links between clock leaves"
puts "cts: [remove_unloaded_buffers] buffers left without loads removed"
check_own_chains
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

keep_port_buffers 1
hold_clock_nets 1
repair_design
repair_timing -setup -setup_margin 0

# Hold is repaired on every path that the top times, on its own side of a
# tile pin. The tile puts the hold delay of its engine inputs next to its
# own pins, from their negative minimum budget.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Setup repair takes SLVT wherever it gains, which left 26% of the top's
# cells SLVT against the specification's 25%. Spare slack goes back to
# leakage on every path that keeps 30 ps of it, for the wires to come, but
# not on buffers and inverters, which carry the long wires (recovered, the
# through bus into tile 0 crossed the west region on BUFx2 repeaters, run
# top-25), nor on cells that drive a port, a tile, an SRAM or a wire of
# over 40 um, whose delay the placement estimate gets least right.
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
  if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    lappend kept $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set far [expr {[llength [$net getBTerms]] > 0}]
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { set far 1 }
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 40 * $unit} { set far 1 }
    if {$far} { lappend kept $inst }
  }
}
foreach inst $kept { $inst setDoNotTouch 1 }
repair_timing -recover_power 100 -setup_margin 30
foreach inst $kept { $inst setDoNotTouch 0 }
hold_clock_nets 0
keep_port_buffers 0
puts "cts: [llength $kept] cells at ports, tiles, SRAMs and long wires kept out of power recovery"
detailed_placement
check_placement -verbose

# Hand-placed clock cells get their supplies here
global_connect
puts "cells on VDD_ME: [connect_me_rows]"

set held 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { incr held }
}
puts "engine nets held from repair: $held"

foreach corner {slow fast} {
  puts [format "cts: %s setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $build/4_cts.odb
write_def $build/4_cts.def
write_own_chains $build/4_cts.def $build/scan_chains.txt
write_verilog $build/4_cts.v
