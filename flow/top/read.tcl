# ============================================================================
# read.tcl                        Libraries and views for every top step
# ============================================================================

set build $::env(TOP_BUILD)
set_thread_count $::env(PNR_THREADS)

# Layout views
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)

# Slow corner, and the fast one for hold where KIT_FAST_LIBS is set. The
# SRAMs have a typical view alone, which serves both corners.
if {[info exists ::env(KIT_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib [concat $::env(KIT_LIBS) $::env(SRAM_LIBS) $::env(TILE_LIB)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SRAM_LIBS) $::env(TILE_FAST_LIB)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(KIT_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
  }
  read_liberty $::env(TILE_LIB)
}

# Steps and options of the tool at hand, from its files where given
if {[info exists ::env(PNR_STEPS)]} {
  source $::env(PNR_STEPS)
}
set cts_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Constraints of the flow. Scan enable is left free, so that hold repair
# sees the shift paths from QN to SI. Its own setup is not timed: the enable
# is constant in the mission modes and settles within the 10 ns shift clock.
# The top's own scan outputs are not timed in the mission modes, where
# scan enable closes their gates. The flow leaves the enable free, so it
# cuts those paths by a false path in its own session alone: case
# analysis on the gates would also make their 1.2 mm wires constant, and
# repair would then leave them unbuffered.
proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set gates [get_pins -quiet scan_out_gate_*/A]
  if {[llength $gates]} {
    set_false_path -through $gates
  }
}

# Wires
proc read_wire_values {} {
  source $::env(KIT_RC)
  # The tree runs on M5 and up, not at the platform's 51 ohm/um estimate.
  set_wire_rc -clock -layer M5
}

# Cells in the VDD_ME rows take VDD_ME on their VDD pin. A connection rule by
# region leaves them on the first rule's net, so this runs after every
# global_connect.
proc connect_me_rows {} {
  global regions
  set block [ord::get_db_block]
  set unit  [[ord::get_db_tech] getDbUnitsPerMicron]
  set vdd_me [$block findNet VDD_ME]
  set moved 0
  foreach region {me_north me_south} {
    lassign [lmap v $regions($region) { expr {round($v * $unit)} }] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
      set iterm [$inst findITerm VDD]
      if {$iterm eq "NULL"} continue
      $iterm connect $vdd_me
      incr moved
    }
  }
  return $moved
}

# Repair may resize a port buffer but never remove it. The buffers are held
# only around repair, since a held cell takes no new supply connection.
proc keep_port_buffers {held} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch $held
      incr count
    }
  }
  return $count
}

# The register behind a net, through up to five buffers or inverters
proc register_behind {net} {
  lindex [path_behind $net] end
}

# The buffers and inverters behind a net and the register that drives
# them, that last, or an empty list where logic or a port comes first
proc path_behind {net} {
  set cells {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    lappend cells $driver
    set master [$driver getMaster]
    if {[$master isSequential] && [$master getType] eq "CORE"} { return $cells }
    if {![regexp {^(BUF|INV)} [$master getName]]} { return {} }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# The buffers and inverters ahead of a net and the one register that they
# lead to, that last, or an empty list where logic, a fork or a macro comes
# first
proc path_ahead {net} {
  set cells {}
  set ::path_ahead_trace {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    lappend ::path_ahead_trace [lmap iterm $loads { list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} { return {} }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return {} }
    lappend cells $inst
    if {[$master isSequential]} {
      if {[[$load getMTerm] getName] ne "D"} { return {} }
      return $cells
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} { return {} }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

# Clock nets are held from repair once the tree is built: a repair on
# global routes put slew buffers on the root net and the tiles' branches
# (run top-29). Returns the number of nets held or released.
proc hold_clock_nets {held} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(clk_|clkbuf_|clkload)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        set clock 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { set clock 1 }
    }
    if {!$clock} continue
    $net setDoNotTouch $held
    incr count
  }
  return $count
}
