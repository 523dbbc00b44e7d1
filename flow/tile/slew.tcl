# ============================================================================
# slew.tcl                        Slew of the routed tile in OpenSTA
# ============================================================================

# The router's timer read the far end of the test-mode net at about half
# of OpenSTA's slew (162 against 323 ps at the slow corner on run tile-33,
# where sign-off failed its 320 ps limit). Its pins near the limit are
# therefore found here, on the final stage's netlist and extraction, and
# the ECO stage swaps the drivers of their nets.
foreach lib $env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $env(TILE_DIR)/6_final.v
link_design ring_tile
read_spef $env(TILE_DIR)/6_final.spef

set ::env(SIGNOFF_MODE) func
read_sdc $env(TILE_SDC)
set_propagated_clock [all_clocks]

# Pins over the limit less the margin: the libraries' limit is 320 ps, and
# a design limit below it takes its place
set limit [expr {320.0 * (1.0 - $env(SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]

set drivers {}
set pins 0
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> name slew]} continue
  incr pins
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
if {$pins != [regexp -all {\(VIOLATED\)} $text]} { error "slew: unread lines in the slew report" }

set file [open $env(TILE_DIR)/slew_drivers.txt w]
foreach name [lsort -unique $drivers] { puts $file $name }
close $file
puts "slew: $pins pins over [format %.0f $limit] ps, [llength [lsort -unique $drivers]] drivers"
