# ============================================================================
# eco.tcl                         Setup repair of the routed top
# ============================================================================

# The route stage repairs hold with both corners in one session, where the
# divided AXI clock takes the slow corner's latency up to its divider at
# the fast corner too. Its hold buffers on clk-to-aclk paths then answer a
# miss that the fast corner alone does not have, and cost setup at the slow
# one. Each corner is judged here in a session of its own: the slow one
# lists the hold buffers on paths short of the setup margin, the fast one
# removes those that its own hold slack can spare and routes the nets
# again. A second pair of sessions then swaps LVT cells to SLVT along the
# paths into the top's registers and the tiles' inputs that still miss, from
# its own registers and from the tiles, the slow one choosing them and
# the fast one keeping those that leave hold its margin. A slow session
# sizes up cells on the paths that still miss, a last fast one puts hold
# buffers in front of the registers that miss hold and routes what both
# changed, and a slow one reports the result.

source $::env(TOP_FLOW)/read.tcl
source $build/floorplan_data.tcl
set ::clock_tree_built 1

set step     $::env(ECO_STEP)
set reports  $build/reports
set listing  $build/eco_hold_buffers.txt
set database [dict get {select 5_route guard 5_route apply 5_route swap 5_eco_1 check 5_eco_1 size 5_eco_2 hold 5_eco_3 report 5_eco} $step]
set parasitics [dict get {select 5_route guard 5_route apply 5_route swap 5_eco_1 check 5_eco_1 size 5_eco_1 hold 5_eco_1 report 5_eco} $step]
file mkdir $reports

read_db $build/$database.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/$parasitics.spef

# Timing figures of the session's corner, for the routed slack check
proc write_figures {path corner} {
  set file [open $path w]
  puts $file [format "%-18s %.1f" setup_${corner}_ps [worst_slack -max]]
  puts $file [format "%-18s %.1f" hold_${corner}_ps [worst_slack -min]]
  close $file
}

# Early arrival at a pin, from report_arrival
proc early_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\) r ([-\d.]+):} $text -> early]} {
    error "eco: no arrival at [get_full_name $pin]"
  }
  return $early
}

# Worst hold slack of the paths through a pin
proc hold_through {pin} {
  set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "eco: no hold path through [get_full_name $pin]" }
  expr {[[lindex $paths 0] slack] * 1e12}
}

# Worst setup slack at an end
proc setup_at {pin} {
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "eco: no setup path to [get_full_name $pin]" }
  expr {[[lindex $paths 0] slack] * 1e12}
}

# ----------------------------------------------------------------------------
# Slow corner: hold buffers on paths short of the setup margin
# ----------------------------------------------------------------------------

if {$step eq "select"} {
  set margin [expr {double($::env(ECO_SETUP_MARGIN))}]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set found [dict create]
  foreach path_end $paths {
    set slack [expr {[$path_end slack] * 1e12}]
    set end [get_full_name [$path_end pin]]
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      if {![regexp {^hold\d+$} [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] [list $end [format %.1f $slack]]
    }
  }
  set file [open $listing w]
  dict for {name info} $found {
    puts $file "$name [join $info { }]"
  }
  close $file
  puts "eco: [llength $paths] ends within $margin ps of setup, [dict size $found] hold buffers on them"
  write_figures $reports/5_eco_before_slow.rpt slow
  exit
}

# ----------------------------------------------------------------------------
# Fast corner, test and power-down modes: hold through each listed buffer
# ----------------------------------------------------------------------------

# The removal is judged in func, but a buffer may also hold a path that
# only another mode times (scan shift's port budgets, for one). A session
# in each other mode writes the hold through every listed buffer; the
# removal then takes the worst of all modes.
if {$step eq "guard"} {
  set mode $::env(SIGNOFF_MODE)
  set block [ord::get_db_block]
  set file [open $listing]
  set out [open $build/eco_hold_$mode.txt w]
  set count 0
  set untimed 0
  while {[gets $file line] >= 0} {
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} { error "eco: $name is not in the database" }
    # A buffer that the mode leaves untimed (no path through it) sets no limit
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $paths]} {
      puts $out [format "%s %.3f" $name [expr {[[lindex $paths 0] slack] * 1e12}]]
    } else {
      puts $out "$name untimed"
      incr untimed
    }
    incr count
  }
  close $file
  close $out
  puts "eco: hold in $mode written for $count listed buffers, $untimed of them untimed in it"
  exit
}

# ----------------------------------------------------------------------------
# Fast corner: remove the buffers that hold can spare, then route
# ----------------------------------------------------------------------------

if {$step eq "apply"} {
  set hold_floor [expr {double($::env(HOLD_MARGIN)) + double($::env(ECO_HOLD_GUARD))}]
  set block [ord::get_db_block]
  write_figures $reports/5_eco_before_fast.rpt fast

  # Buffers on one setup path sit in series: each one removed takes its
  # delay from the hold slack of the others on that path.
  # Hold through each buffer in the other modes (guard step)
  set other [dict create]
  foreach mode [split $::env(ECO_GUARD_MODES)] {
    set file [open $build/eco_hold_$mode.txt]
    while {[gets $file line] >= 0} {
      lassign $line name hold
      if {$hold eq "untimed"} { set hold 1e9 }
      if {![string is double -strict $hold]} { error "eco: unread line in eco_hold_$mode.txt: $line" }
      if {![dict exists $other $name] || $hold < [dict get $other $name]} {
        dict set other $name $hold
      }
    }
    close $file
  }

  set spent [dict create]
  set removed {}
  set nets {}
  set file [open $listing]
  while {[gets $file line] >= 0} {
    lassign $line name end setup
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the database" }
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set hold [hold_through $output]
    if {![dict exists $other $name]} { error "eco: no hold in the other modes for $name" }
    set hold [expr {min($hold, [dict get $other $name])}]
    set delay [expr {[early_arrival $output] - [early_arrival $input]}]
    set before [expr {[dict exists $spent $end] ? [dict get $spent $end] : 0.0}]
    set left [expr {$hold - $before - $delay}]
    if {$left < $hold_floor} {
      puts [format "eco: %s kept, hold %.1f ps less %.1f ps would leave %.1f ps (setup %s ps at %s)" \
        $name $hold [expr {$before + $delay}] $left $setup $end]
      continue
    }
    dict set spent $end [expr {$before + $delay}]
    lappend removed $name
    foreach term {A Y} {
      lappend nets [[[$inst findITerm $term] getNet] getName]
    }
    puts [format "eco: %s removed, hold %.1f ps less %.1f ps leaves %.1f ps (setup %s ps at %s)" \
      $name $hold [expr {$before + $delay}] $left $setup $end]
  }
  close $file
  puts "eco: [llength $removed] hold buffers removed"

  source $::env(TOP_FLOW)/route_layers.tcl
  global_route -start_incremental
  # remove_buffers with no argument strips every buffer, the tree too
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental

  set_thread_count $::env(ROUTE_THREADS)
  route_in_detail $reports/5_eco_drc.rpt $::env(ROUTE_SECONDS)
  set_thread_count $::env(PNR_THREADS)

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  puts "cells on VDD_ME: [connect_me_rows]"
  check_placement

  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $build/5_eco_1.spef

  set file [open $reports/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set file [open $reports/5_eco_route.rpt w]
  puts $file [format "%-18s %s" router_violations $violations]
  puts $file [format "%-18s %s" wiring_faults [wiring_faults]]
  puts $file [format "%-18s %s" hold_buffers_removed [llength $removed]]
  close $file

  write_db $build/5_eco_1.odb
  exit
}

# ----------------------------------------------------------------------------
# Slow corner: threshold swaps along the paths into the top's registers and
# the tiles' inputs that still miss
# ----------------------------------------------------------------------------

# LVT and SLVT cells share every shape but the implant, so a swap leaves
# the wires and their parasitics as they are. Clock cells, clock gates and
# held cells keep their flavour.
proc swappable {inst} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match ICG* $name]} { return 0 }
  if {[regexp {^(clk_|clkbuf_|clkload)} [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
  expr {[[ord::get_db] findMaster [regsub {_L$} $name _SL]] ne "NULL"}
}

proc swap_flavour {inst from to} {
  set name [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [regsub "_${from}\$" $name "_$to"]]
}

# Paths into the top's registers, the tiles' inputs and the clock gates'
# enables (16.5 ps short at sign-off from the power sequencer's isolation
# register into a spill-agent gate, run top-69), from the top's registers
# and from the tiles, whose views give their clock-to-output and
# setup from the tile's clock pin. Paths from a port are left out: the flow
# counts their budgets from one register's clock pin (routed_slack_ring_top
# in signoff/pending).
proc from_port {path_end} {
  [lindex [[$path_end path] pins] 0] is_top_level_port
}

proc register_ends {} {
  concat [own_registers] [get_pins -quiet -filter "direction == input" u_tile_*/*] [get_pins -quiet *u_icg/ENA]
}

if {$step eq "swap"} {
  source $::env(TOP_FLOW)/timing.tcl
  set target [expr {double($::env(ECO_SWAP_TARGET))}]
  set ends [register_ends]
  set swaps {}
  for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -to $ends -group_path_count 400 \
      -endpoint_path_count 1 -slack_max $target]
    set progress 0
    foreach path_end $paths {
      if {[from_port $path_end]} continue
      set end [$path_end pin]
      set before [expr {[$path_end slack] * 1e12}]
      if {$before >= $target} continue
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq "" || ![swappable $inst]} continue
        swap_flavour $inst L SL
        set after [setup_at $end]
        if {$after <= $before} {
          swap_flavour $inst SL L
          continue
        }
        lappend swaps [$inst getName]
        incr progress
        puts [format "eco: %s to SLVT, %.1f to %.1f ps at %s" [$inst getName] $before $after [get_full_name $end]]
        break
      }
    }
    if {!$progress} break
  }
  set file [open $build/eco_swaps.txt w]
  foreach name $swaps { puts $file $name }
  close $file
  puts "eco: [llength $swaps] cells chosen for SLVT"
  exit
}

# ----------------------------------------------------------------------------
# Fast corner: the swaps that hold allows
# ----------------------------------------------------------------------------

if {$step eq "check"} {
  set hold_floor [expr {double($::env(HOLD_MARGIN))}]
  set block [ord::get_db_block]
  set kept 0
  set refused 0
  set file [open $build/eco_swaps.txt]
  while {[gets $file name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the database" }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set before [tcl::mathfunc::min {*}[lmap pin $outputs { hold_through $pin }]]
    swap_flavour $inst L SL
    set after [tcl::mathfunc::min {*}[lmap pin $outputs { hold_through $pin }]]
    if {$after < $hold_floor && $after < $before} {
      swap_flavour $inst SL L
      incr refused
      puts [format "eco: %s kept LVT, hold %.1f ps would fall to %.1f ps" $name $before $after]
      continue
    }
    incr kept
  }
  close $file
  puts "eco: $kept cells swapped to SLVT, $refused kept LVT for hold"
  set file [open $build/eco_swaps_kept.txt w]
  puts $file $kept
  close $file
  write_db $build/5_eco_2.odb
  exit
}

# ----------------------------------------------------------------------------
# Slow corner: drive strength on the paths that still miss
# ----------------------------------------------------------------------------

# After the swaps the paths into the top's registers and the tiles' inputs,
# and the through bus's west crossing, can still miss with SLVT cells only, since the placement moves
# with every tile: on run top-63 the address register of payload SRAM 0
# missed by 7.8 ps here and 0.6 ps at sign-off, and the repeater chain of
# one through-bus bit into tile 0 by 14.3 and 8.1 ps. Each such end gets,
# one cell at a time, the stronger cell of the same function on its path
# that gains most, until it meets the target or no cell gains. Sized cells
# are legalized and their nets routed in the hold step. Engine ports are
# left out, since the flow counts their budgets from one register's clock
# pin (routed_slack_ring_top in signoff/pending).
proc drive_ladder {} {
  set ladder [dict create]
  set dont_use [split $::env(KIT_DONT_USE)]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^([A-Z][A-Z0-9]*?)x(\d+)f?_ASAP7_75t_(SL|L)$} $name -> base drive vt]} continue
      set used 1
      foreach pattern $dont_use { if {[string match $pattern $name]} { set used 0 } }
      if {$used} { dict lappend ladder $base/$vt [list $drive $name] }
    }
  }
  return $ladder
}

# Every stronger cell of the same function and flavour: a BUFx8 is slower
# than a BUFx6f, so each one is tried
proc stronger {ladder name} {
  if {![regexp {^([A-Z][A-Z0-9]*?)x(\d+)f?_ASAP7_75t_(SL|L)$} $name -> base drive vt]} { return {} }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $base] || ![dict exists $ladder $base/$vt]} { return {} }
  set found {}
  foreach entry [dict get $ladder $base/$vt] {
    lassign $entry other master
    if {$other > $drive} { lappend found $master }
  }
  return $found
}

if {$step eq "size"} {
  set target [expr {double($::env(ECO_SIZE_TARGET))}]
  set port_target [expr {$target + double($::env(ECO_SIZE_PORT_MARGIN))}]
  source $::env(TOP_FLOW)/timing.tcl
  set ladder [drive_ladder]
  set through [get_pins -quiet u_tile_0/w_tbus_*]
  set ends {}
  foreach path_end [concat \
      [find_timing_paths -path_delay max -to [register_ends] -group_path_count 200 -endpoint_path_count 1 -slack_max $target] \
      [find_timing_paths -path_delay max -to $through -group_path_count 200 -endpoint_path_count 1 -slack_max $port_target]] {
    if {[from_port $path_end] && [lsearch -exact $through [$path_end pin]] < 0} continue
    lappend ends [$path_end pin]
  }
  set sized {}
  foreach end [lsort -unique $ends] {
    set slack [setup_at $end]
    set start $slack
    set end_target [expr {[lsearch -exact $through $end] >= 0 ? $port_target : $target}]
    for {set round 1} {$round <= 12 && $slack < $end_target} {incr round} {
      set path [[lindex [find_timing_paths -path_delay max -to $end -group_path_count 1 -endpoint_path_count 1] 0] path]
      set best ""
      set best_slack $slack
      foreach inst [lsort -unique [lmap pin [$path pins] { sta::sta_to_db_inst [$pin instance] }]] {
        if {$inst eq "NULL" || $inst eq "" || [regexp {^(clk_|clkbuf_|clkload)} [$inst getName]]} continue
        set from [[$inst getMaster] getName]
        foreach to [stronger $ladder $from] {
          $inst swapMaster [[ord::get_db] findMaster $to]
          set after [setup_at $end]
          $inst swapMaster [[ord::get_db] findMaster $from]
          if {$after > $best_slack + 0.2} {
            set best [list $inst $to]
            set best_slack $after
          }
        }
      }
      if {$best eq ""} break
      lassign $best inst to
      puts [format "eco: %s %s to %s, %.1f to %.1f ps at %s" [$inst getName] [[$inst getMaster] getName] $to \
        $slack $best_slack [get_full_name $end]]
      $inst swapMaster [[ord::get_db] findMaster $to]
      lappend sized [$inst getName]
      set slack $best_slack
    }
    puts [format "eco: %s setup %.1f to %.1f ps" [get_full_name $end] $start $slack]
  }
  set file [open $build/eco_sizes.txt w]
  foreach name [lsort -unique $sized] { puts $file $name }
  close $file
  puts "eco: [llength [lsort -unique $sized]] cells sized up at [llength [lsort -unique $ends]] ends"
  write_db $build/5_eco_3.odb
  exit
}

# ----------------------------------------------------------------------------
# Fast corner: hold buffers at the ends that still miss, then the result
# ----------------------------------------------------------------------------

# The route stage repairs hold with both corners in one session and the
# steps above add no buffer, so a register that misses hold at the fast
# corner on the extracted layout gets buffers in front of its pin here, one
# at a time until it meets hold, with no margin, since this session has no
# slow corner to keep setup by. On the fifth grid pass the reset input's
# path into its entry register missed by 8.0 ps (run top-60; sign-off read
# 7.9 ps in run signoff-top-31). The timer's own repair, tried here, put
# 586 buffers and 476 resizes on three ends and cost 74 ps of setup at SS.
# Port ends are left to sign-off, since the flow counts their budgets from
# one register's clock pin (routed_slack_ring_top in signoff/pending).
# Only the new buffers and the sized cells move in the legalization; their
# nets are routed again and the layout extracted.
proc hold_misses {} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    lappend ends [list [get_full_name $pin] [expr {[$path_end slack] * 1e12}]]
  }
  return $ends
}

if {$step eq "hold"} {
  set block [ord::get_db_block]
  set added {}
  set sized {}
  set file [open $build/eco_sizes.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: sized cell $name is not in the database" }
    lappend sized $inst
  }
  close $file
  set ends [hold_misses]
  if {[llength $ends] || [llength $sized]} {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    source $::env(TOP_FLOW)/route_layers.tcl
    global_route -start_incremental
    remove_fillers
    set count 0
    foreach end $ends {
      lassign $end name slack
      for {set k 0} {$k < $::env(ECO_HOLD_MAX) && $slack < 0} {incr k} {
        incr count
        insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $name] \
          -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        set paths [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
        set slack [expr {[[lindex $paths 0] slack] * 1e12}]
      }
      puts [format "eco: %s hold %.1f ps after %d buffers" $name $slack $k]
      if {$slack < 0} { error "eco: $name still misses hold after $k buffers" }
    }
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} { lappend added $inst }
    }
    set nets {}
    set moved [concat $added $sized]
    if {[llength $moved]} {
      set fresh [dict create]
      foreach inst $moved { dict set fresh [$inst getName] 1 }
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      set firm {}
      foreach inst $sized {
        if {[$inst getPlacementStatus] eq "FIRM"} {
          $inst setPlacementStatus PLACED
          lappend firm $inst
        }
      }
      detailed_placement
      foreach inst $locked { $inst setPlacementStatus PLACED }
      foreach inst $firm { $inst setPlacementStatus FIRM }
      foreach inst $moved {
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
        }
      }
      foreach name [lsort -unique $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
    global_route -end_incremental
    set_thread_count $::env(ROUTE_THREADS)
    route_in_detail $reports/5_eco_hold_drc.rpt $::env(ROUTE_SECONDS)
    set_thread_count $::env(PNR_THREADS)
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    puts "cells on VDD_ME: [connect_me_rows]"
    check_placement
    extract_parasitics -ext_model_file $::env(KIT_RCX)
    write_spef $build/5_eco.spef
    read_spef $build/5_eco.spef
    set file [open $reports/5_eco_hold_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$violations} { error "eco: the router left $violations violations after the hold buffers" }
  } else {
    file copy -force $build/5_eco_1.spef $build/5_eco.spef
  }
  puts "eco: [llength $added] hold buffers added at [llength $ends] register ends that miss"

  set file [open $build/eco_swaps_kept.txt]
  set kept [string trim [read $file]]
  close $file
  write_figures $reports/5_eco_fast.rpt fast
  set file [open $reports/5_eco_route.rpt]
  set routed [read $file]
  close $file
  set file [open $reports/5_eco_fast.rpt a]
  puts -nonewline $file $routed
  puts $file [format "%-18s %s" slvt_swaps $kept]
  puts $file [format "%-18s %s" hold_buffers_added [llength $added]]
  close $file
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/5_eco_hold_ends.rpt

  write_db $build/5_eco.odb
  write_def $build/5_eco.def
  source $::env(TOP_FLOW)/scan.tcl
  write_own_chains $build/5_eco.def $build/scan_chains.txt
  write_verilog $build/5_eco.v
  exit
}

# ----------------------------------------------------------------------------
# Slow corner: the result
# ----------------------------------------------------------------------------

if {$step eq "report"} {
  write_figures $reports/5_eco_slow.rpt slow
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/5_eco_setup_ends.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} \
    -digits 1 > $reports/5_eco_setup_paths.rpt
  exit
}

error "eco: unknown step $step"
