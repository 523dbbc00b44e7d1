# ============================================================================
# scan.tcl                        Scan flops and chains of the top
# ============================================================================

# Chains 4 and 5 hold the top's own flops. Chains 0 to 3 run through the
# tiles and are joined in the netlist.
set own_chains {4 5}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name. Both have only QN, so the logic keeps its polarity. SI and SE
# stay open until the chains are stitched after global placement.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} $master -> drive flavour]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan: no scan twin of $master"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    incr swapped
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc cell_centre {inst} {
  set box  [$inst getBBox]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# Flops in columns of the given width from west to east, down one column
# and up the next. points: {inst x y} in microns.
proc serpentine {points width} {
  set ordered {}
  foreach point $points {
    lassign $point inst x y
    set column [expr {int(floor($x / $width))}]
    lappend ordered [list $column [expr {$column % 2 ? $y : -$y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $ordered]] { lindex $entry 2 }
}

# The first stage of a synchronizer must drive its second stage alone, so
# the second stage follows it in the chain.
proc keep_synchronizers {flops} {
  set block [ord::get_db_block]
  foreach first [lsearch -all -inline -glob [lmap flop $flops { $flop getName }] *_sync.stage1*] {
    set second [$block findInst [string map {stage1 stage2} $first]]
    if {$second eq "NULL"} {
      error "scan: no second stage beside $first"
    }
    set first [$block findInst $first]
    set flops [lsearch -all -inline -not -exact $flops $second]
    set at [lsearch -exact $flops $first]
    set flops [linsert $flops [expr {$at + 1}] $second]
  }
  return $flops
}

# The buffer that drives a port through buffers from a tie cell
proc tied_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan: $port is not driven through buffers"
    }
    set net [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        return $driver
      }
    }
  }
  error "scan: $port has no tie behind its buffers"
}

# Two chains of the top's flops by location: the west region is cut at the
# median x, each half runs in columns of 3 um.
proc stitch_own_chains {} {
  global own_chains
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

  set points {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend points [list $inst {*}[cell_centre $inst]]
  }
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set members [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]

  # Scan enable of the top's flops gets a buffer at its port, and repair a tree
  set port_net [[$block findBTerm scan_en] getNet]
  set scan_en [odb::dbNet_create $block scan_en_top]
  set driver [odb::dbInst_create $block $buffer scan_en_top_buf]
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $scan_en
  place_at_port $driver scan_en

  foreach chain $own_chains points $members {
    set flops [keep_synchronizers [serpentine $points 3.0]]
    set in_net [odb::dbNet_create $block scan_in_$chain]
    set in_buffer [odb::dbInst_create $block $buffer scan_in_buf_$chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
      [$in_buffer findITerm A] connect [odb::dbNet_create $block scan_in_port_$chain]
      $port connect [[$in_buffer findITerm A] getNet]
    } else {
      [$in_buffer findITerm A] connect [$port getNet]
    }
    [$in_buffer findITerm Y] connect $in_net
    place_at_port $in_buffer "scan_in\[$chain\]"

    set net $in_net
    foreach flop $flops {
      [$flop findITerm SE] connect $scan_en
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$flop getId]"]
        $output connect $net
      }
    }
    # The chain's end reaches the east edge through a gate that scan enable
    # opens, in place of the tie. Mission modes hold the enable low, so the
    # 1.2 mm wire carries no data there and has no mission budget to meet.
    set tied [tied_buffer "scan_out\[$chain\]"]
    set out_net [[$tied findITerm Y] getNet]
    odb::dbInst_destroy $tied
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_en
    [$gate findITerm Y] connect $out_net
    lassign [cell_centre [lindex $flops end]] x y
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    $gate setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $gate setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $flops] flops"
  }
}

proc place_at_port {inst port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# The next element behind a net: {flop inversions} for the SI pin of a scan
# flop, {port inversions} for a scan output, through buffers and inverters
proc scan_next {net} {
  set found {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inversions] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list $inst $inversions] }
          continue
        }
        if {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
          set kind BUF
        } elseif {![regexp {^(BUF|HB|INV)} $master kind]} {
          continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend next [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
      }
    }
    set front $next
  }
  if {[llength $found] != 1} { return {} }
  lindex $found 0
}

# The top's own chains, as {index flops inversions}
proc trace_own_chains {} {
  global own_chains
  set block [ord::get_db_block]
  set chains {}
  foreach chain $own_chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    while {1} {
      set step [scan_next $net]
      if {$step eq ""} {
        error "scan: chain $chain breaks after [llength $flops] flops"
      }
      lassign $step target count
      incr inversions $count
      if {[string match *dbBTerm* $target]} {
        if {[$target getName] ne "scan_out\[$chain\]"} {
          error "scan: chain $chain ends on [$target getName]"
        }
        break
      }
      lappend flops $target
      incr inversions
      set net [[$target findITerm QN] getNet]
      if {[llength $flops] > 20000} {
        error "scan: chain $chain loops"
      }
    }
    lappend chains [list $chain $flops $inversions]
  }
  return $chains
}

# Every scan flop on exactly one chain, every chain whole, one enable net
# for the top's flops; returns the chains
proc check_own_chains {} {
  set seen {}
  set enables {}
  set chains [trace_own_chains]
  foreach entry $chains {
    lassign $entry chain flops inversions
    foreach flop $flops {
      if {[dict exists $seen $flop]} {
        error "scan: [$flop getName] in two chains"
      }
      dict set seen $flop $chain
      dict set enables [[[$flop findITerm SE] getNet] getName] 1
    }
    set last [[lindex $flops end] getName]
    if {[string match *_sync.stage1* $last]} {
      error "scan: chain $chain ends on the synchronizer stage $last"
    }
    puts "scan: chain $chain: [llength $flops] flops, $inversions inversions"
  }
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
  }
  if {$total != [dict size $seen]} {
    error "scan: [expr {$total - [dict size $seen]}] scan flops on no chain"
  }
  puts "scan: [dict size $seen] flops on [dict size $enables] enable nets"
  return $chains
}

# The chains in the DEF's SCANCHAINS section, and a plain list for the
# shift simulation
proc write_own_chains {def list} {
  set chains [check_own_chains]
  set text "SCANCHAINS [llength $chains] ;\n"
  set file [open $list w]
  foreach entry $chains {
    lassign $entry chain flops inversions
    puts $file "chain $chain length [llength $flops] inversions $inversions"
    append text "    - chain$chain\n"
    append text "      + PARTITION p$chain\n"
    append text "      + START PIN scan_in\[$chain\]\n"
    append text "      + ORDERED"
    foreach flop $flops {
      append text "\n        [$flop getName] ( IN SI ) ( OUT QN )"
    }
    append text "\n      + STOP PIN scan_out\[$chain\] ;\n"
  }
  close $file
  append text "END SCANCHAINS\n"
  set handle [open $def]
  set content [read $handle]
  close $handle
  set at [string first "END NETS\n" $content]
  if {$at < 0} {
    error "scan: no NETS section in $def"
  }
  set at [expr {$at + [string length "END NETS\n"]}]
  set handle [open $def w]
  puts -nonewline $handle "[string range $content 0 [expr {$at - 1}]]\n$text[string range $content $at end]"
  close $handle
}

# ----------------------------------------------------------------------------
# Stitch again by clock leaf
# ----------------------------------------------------------------------------

# Neighbours on one leaf of the tree have next to no skew, so their shift
# paths meet hold unaided. Each chain is stitched again leaf by leaf,
# leaves in columns of 6 um, flops within a leaf nearest first. The first
# and last flop stay, and with them the wiring to the scan ports. Returns
# the number of links between leaves.
proc stitch_by_leaf {} {
  set links 0
  foreach entry [trace_own_chains] {
    lassign $entry chain flops
    set leaves {}
    foreach flop [lrange $flops 1 end-1] {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set points {}
    dict for {leaf members} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach flop $members {
        lassign [cell_centre $flop] x y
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
        lassign [cell_centre [lindex $order end]] x y
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $left {
          lassign [cell_centre $flop] flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lappend order [lindex $left $best]
        set left [lreplace $left $best $best]
      }
    }
    lappend order [lindex $flops end]
    set order [keep_synchronizers $order]

    # The first flop keeps its input from the port, the last its output
    set net [[[lindex $order 0] findITerm QN] getNet]
    foreach flop [lrange $order 1 end] {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$flop getId]"]
        [$flop findITerm QN] connect $net
      }
    }
    incr links [expr {[dict size $leaves] + 1}]
  }
  return $links
}

# Buffers that a stitch left without loads; returns the number removed
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}
