# ============================================================================
# model.tcl                       Liberty model of a level at one corner
# ============================================================================

# One corner a run: with several loaded, the fast model would get the
# slow delays.
source flow/handoff/common.tcl
set corner $::env(HANDOFF_CORNER)

# Routed level at the corner
read_views
read_routed

# ----------------------------------------------------------------------------
# Context: mode func as handed off, without its port budgets and drivers
# ----------------------------------------------------------------------------

# The model counts a driving cell into every arc, and the level above
# drives each input with cells of its own, so the ports get an input slew
# instead. The budgets give way to zero delays from the clock port, so that
# the wrapper's run can set the same ones without the registers that
# the budgets count from.
set text [read_text $handoff/${level}_func.sdc]
regsub -all {\\\n\s*} $text { } text
regsub -all -line {^(set_input_delay|set_output_delay|set_driving_cell) .*$} $text {} text
write_text $checks/${level}_${corner}_stripped.sdc $text
read_sdc $checks/${level}_${corner}_stripped.sdc

# Clock ports, and the clock of the input port, which the others come from
set clock_ports {}
set main_clock ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] eq ""} continue
    lappend clock_ports [get_full_name $source]
    if {$main_clock eq "" && [get_property [get_ports [get_full_name $source]] direction] eq "input"} {
      set main_clock [get_name $clock]
    }
  }
}

# Zero budgets and an input slew
set data_inputs [lmap port [all_inputs] { if {[get_name $port] in $clock_ports} continue; set port }]
set data_outputs [lmap port [all_outputs] { if {[get_name $port] in $clock_ports} continue; set port }]
set_input_delay 0 -clock $main_clock $data_inputs
set_output_delay 0 -clock $main_clock $data_outputs
set_input_transition 10 [all_inputs]
write_sdc -no_timestamp $checks/${level}_${corner}_context.sdc

# ----------------------------------------------------------------------------
# Model and the routed slacks it stands for
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib

# Routed slacks, the generated clocks counted as the port clock
set roots [dict create]
foreach clock [all_clocks] {
  if {[get_name $clock] ne $main_clock} { dict set roots [get_name $clock] $main_clock }
}
set count [group_slacks $checks/${level}_${corner}_routed.txt $roots]
puts "handoff: $level $corner: model written, $count routed slacks"

# ----------------------------------------------------------------------------
# Wrapper around the model, and its context
# ----------------------------------------------------------------------------

# Constraints on the level's own pins, cells and nets, and the clocks
# defined on them, have no object in the wrapper.
set text [read_text $checks/${level}_${corner}_context.sdc]
regsub -all {\\\n\s*} $text { } text
set wrapped {}
set dropped {}
foreach line [split $text \n] {
  if {[regexp {^create_(generated_)?clock .*-name (\S+)} $line -> generated name]
      && [regexp {get_(pins|cells|nets)} $line]} {
    lappend dropped $name
    continue
  }
  if {[regexp {get_(pins|cells|nets|lib_cells)|^current_design} $line]} continue
  set named 0
  foreach name $dropped {
    if {[regexp "\\m[string map {. \\.} $name]\\M" $line]} { set named 1 }
  }
  if {!$named} { lappend wrapped $line }
}
write_text $checks/${level}_${corner}_wrapper.sdc "[join $wrapped \n]\n"

# Wrapper module
set declarations {}
set connections {}
dict for {name ports} [port_groups] {
  set direction [get_property [lindex $ports 0] direction]
  set bits [lmap port $ports { if {[regexp {\[(\d+)\]$} [get_name $port] -> bit]} { set bit } else continue }]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  $direction $range$name"
  lappend connections "    .$name\($name\)"
}
write_text $checks/${level}_wrapper.v [join [list "module ${level}_wrapper (" [join $declarations ",\n"] ");" \
  "  $level u_block (" [join $connections ",\n"] "  );" "endmodule" ""] \n]
puts "handoff: $level $corner: wrapper without the clocks {$dropped}"
