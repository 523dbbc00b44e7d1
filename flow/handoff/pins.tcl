# ============================================================================
# pins.tcl                        Abstract pins against the netlist's ports
# ============================================================================

source flow/handoff/common.tcl
read_views
read_lef $handoff/$level.lef
read_verilog $handoff/$level.v
link_design $level

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "handoff: $handoff/$level.lef has no macro $level" }

# Pins of the abstract
set pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "[$mterm getName] ([$mterm getSigType])"
  } else {
    dict set pins [$mterm getName] [$mterm getIoType]
  }
}
# Ports of the netlist
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}

# Comparison
set faults {}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend faults "pin $name is no port of the netlist"
  } elseif {[dict get $ports $name] ne $direction} {
    lappend faults "pin $name is $direction, the port [dict get $ports $name]"
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} { lappend faults "port $name is no pin of the abstract" }
}

# Supplies and obstructions
set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
if {![llength [lsearch -all $supplies "*(POWER)"]] || ![llength [lsearch -all $supplies "*(GROUND)"]]} {
  lappend faults "the abstract has no power or no ground pin: $supplies"
}
if {![llength $layers]} { lappend faults "the abstract has no obstruction" }

foreach fault [lrange $faults 0 19] { puts "pins: $fault" }
set summary "pins check $level: [dict size $pins] signal pins, [dict size $ports] ports,\
  supplies [join $supplies {, }], obstructions on [join $layers { }], [llength $faults] faults"
puts $summary
if {[llength $faults]} { error "handoff: the abstract and the netlist of $level disagree" }
write_text $checks/${level}_pins.rpt "$summary\n"
