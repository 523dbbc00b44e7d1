# ============================================================================
# tile_clock.tcl                  Routed tile's clock arrivals, one corner
# ============================================================================

set out $env(CLOCK_OUT)
set mode $env(CLOCK_MODE)
file mkdir $out
set_thread_count $env(PNR_THREADS)

# ----------------------------------------------------------------------------
# Views, database and parasitics
# ----------------------------------------------------------------------------

read_lef $env(KIT_TECH_LEF)
foreach lef $env(KIT_CELL_LEFS) {
  read_lef $lef
}
foreach lib $env(KIT_LIBS) {
  read_liberty $lib
}
read_db $env(CLOCK_DB)
read_spef $env(CLOCK_SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrival of the rising edge at each register, midway between early and late
# ----------------------------------------------------------------------------

# Registers behind a clock gate that the mode holds shut have no arrival
set main_clock [expr {$mode eq "shift" ? "scan_clk" : "clk"}]
set arrivals {}
set stopped 0
foreach pin [all_registers -rise_clock $main_clock -edge_triggered -clock_pins] {
  if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || abs($early) > 1e9 || abs($late) > 1e9} {
    incr stopped
    continue
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}
if {![llength $arrivals]} {
  error "tile_clock: no register of $main_clock"
}

set worst_slew 0.0
set worst_pin none
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}

set summary [open $out/summary.txt w]
puts $summary [format "%-22s %s" mode $mode]
puts $summary [format "%-22s %s" corner $env(CLOCK_CORNER)]
puts $summary [format "%-22s %s" main_clock $main_clock]
puts $summary [format "%-22s %d %.1f %.1f %.1f" arrival_ring_tile [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts $summary [format "%-22s %d" stopped_registers $stopped]
puts $summary [format "%-22s %.1f %s" clock_pin_slew_ps $worst_slew $worst_pin]
close $summary
