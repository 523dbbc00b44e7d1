# ============================================================================
# timing.tcl                      Slack of a stage at both corners
# ============================================================================

# The top's own registers and SRAMs, without the tiles and clock gates
proc own_registers {} {
  set own {}
  foreach cell [all_registers -cells] {
    if {![regexp {^(ring_tile|ICG)} [get_property $cell ref_name]]} { lappend own $cell }
  }
  return $own
}

# Latency of the rising edge at each own register of a clock, as a dict of
# clock pins and arrivals
proc register_latencies {clock corner} {
  set found [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(ring_tile|fakeram|ICG)} [get_property $cell ref_name]]} continue
    # Registers of a clock generated from this one are listed too, and
    # have no arrival of it
    if {[catch {arrival $pin $clock $corner} at]} continue
    dict set found $pin $at
  }
  return $found
}

# Worst setup slack of the paths between the top's own registers and SRAMs
proc own_setup_slack {corner} {
  set own [own_registers]
  with_output_to_variable text {
    report_checks -path_delay max -scene $corner -from $own -to $own -format end -digits 3
  }
  set worst Inf
  foreach line [split $text \n] {
    if {[regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Failing ends at tile pins and elsewhere, with the worst slack of each
proc failing_ends {corner delay} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scene $corner -group_path_count 1000000 -format end -digits 3
  }
  set found [dict create tile {0 Inf} top {0 Inf}]
  foreach line [split $text \n] {
    if {![regexp {^(\S+) .*\s(-[\d.]+) \(VIOLATED\)} $line -> end slack]} continue
    set kind [expr {[string match u_tile_* $end] ? "tile" : "top"}]
    lassign [dict get $found $kind] count worst
    dict set found $kind [list [incr count] [expr {min($worst, $slack)}]]
  }
  return $found
}

# Summary table of a stage, with the worst ends and the electrical checks
proc report_stage {stage} {
  global reports
  set summary [open $reports/${stage}_timing.rpt w]
  puts $summary [format "%-7s %-6s %10s %10s %8s %10s %8s %10s" \
    corner check worst_ps own_ps top_ends top_ps tile_ends tile_ps]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst [expr {$delay eq "max" ? [worst_slack -max -corner $corner] : [worst_slack -min -corner $corner]}]
      set own [expr {$delay eq "max" ? [format %.1f [own_setup_slack $corner]] : "-"}]
      set ends [failing_ends $corner $delay]
      lassign [dict get $ends top] top_count top_worst
      lassign [dict get $ends tile] tile_count tile_worst
      puts $summary [format "%-7s %-6s %10.1f %10s %8d %10s %8d %10s" $corner $check $worst $own \
        $top_count [expr {$top_count ? [format %.1f $top_worst] : "-"}] \
        $tile_count [expr {$tile_count ? [format %.1f $tile_worst] : "-"}]]
    }
  }
  close $summary
  puts [exec cat $reports/${stage}_timing.rpt]
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/${stage}_setup_ends.rpt
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/${stage}_hold_ends.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} \
    -digits 1 > $reports/${stage}_setup_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Arrival of a clock's rising edge at a pin, midway between early and late
proc arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "timing: no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Insertion delay of the tile's own tree at each corner, from the reports
# that the tile's view sessions write
proc tile_insertion {} {
  if {![info exists ::env(TILE_REPORT)] || ![llength $::env(TILE_REPORT)]} {
    error "timing: TILE_REPORT is not set"
  }
  set text ""
  foreach path $::env(TILE_REPORT) {
    set file [open $path]
    append text [read $file] "\n"
    close $file
  }
  set found [dict create]
  foreach corner {slow fast} {
    if {![regexp -line "^insertion_${corner}_ps\\s+(\\d+(\\.\\d*)?)\\s*$" $text -> value]} {
      error "timing: no insertion_${corner}_ps in $::env(TILE_REPORT)"
    }
    dict set found $corner $value
  }
  return $found
}

# The clock reaches a tile's registers at its pin's arrival plus the tile's
# insertion delay, as the tile's timing view counts it into its arcs.
# Returns each tile's register arrival less the top registers' mean.
proc tile_offsets {corner} {
  set insertion [dict get [tile_insertion] $corner]
  set register_mean [mean [dict values [register_latencies clk $corner]]]
  lmap k {0 1 2 3 4 5 6 7} {
    expr {[arrival [get_pins u_tile_$k/clk] clk $corner] + $insertion - $register_mean}
  }
}

# Arrivals at the registers, SRAMs, forwarded clock and tiles, written to a
# file. Returns the corners at which the registers of tile 0 or tile 7 lie
# more than the window from the top registers' mean.
proc report_clock_balance {path {window 30.0}} {
  set tile_pins [lmap k {0 1 2 3 4 5 6 7} { get_pins u_tile_$k/clk }]
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend sram_pins [get_pins [$inst getName]/clk]
    }
  }
  set insertion [tile_insertion]
  set report [open $path w]
  set misses {}
  foreach corner {slow fast} {
    set registers [dict values [register_latencies clk $corner]]
    set axi [dict values [register_latencies aclk $corner]]
    set register_mean [mean $registers]
    set tiles [lmap pin $tile_pins { arrival $pin clk $corner }]
    set tile_mean [mean $tiles]
    set srams [lmap pin $sram_pins { arrival $pin clk $corner }]
    set port [arrival [get_ports s_axi_aclk] s_axi_aclk $corner]
    set tile_insertion [dict get $insertion $corner]
    puts $report "$corner corner, ps"
    puts $report [format "  %-34s %7.1f" "clk registers, mean" $register_mean]
    puts $report [format "  %-34s %7.1f %7.1f" "clk registers, range" \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    puts $report [format "  %-34s %7.1f %7.1f" "SRAM clock pins, range" \
      [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    puts $report [format "  %-34s %7.1f" "aclk registers, mean" [mean $axi]]
    puts $report [format "  %-34s %7.1f" "s_axi_aclk port" $port]
    puts $report [format "  %-34s %7.1f" "tile insertion" $tile_insertion]
    puts $report [format "  %-34s %7.1f" "tile clock pins, mean" $tile_mean]
    puts $report [format "  %-34s %7.1f" "tile clock pins, spread" \
      [expr {[tcl::mathfunc::max {*}$tiles] - [tcl::mathfunc::min {*}$tiles]}]]
    puts $report [format "  %-34s %7s %7s %7s" "" pin regs to_mean]
    foreach k {0 1 2 3 4 5 6 7} {
      set at [lindex $tiles $k]
      puts $report [format "  %-34s %7.1f %7.1f %+7.1f" "u_tile_$k, registers to the mean" $at \
        [expr {$at + $tile_insertion}] [expr {$at + $tile_insertion - $register_mean}]]
    }
    foreach k {0 7} {
      if {abs([lindex $tiles $k] + $tile_insertion - $register_mean) > $window} {
        lappend misses "tile $k at $corner"
      }
    }
  }
  close $report
  puts [exec cat $path]
  return $misses
}
