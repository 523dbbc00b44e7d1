# ============================================================================
# ir_split.tcl                    Static IR drop of one supply net of the top
# ============================================================================

set net_name $env(IR_NET)
set supply $env(IR_SUPPLY_V)
set out $env(IR_OUT)
file mkdir $out
set_thread_count $env(PNR_THREADS)

read_db $env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
  error "ir_split: $net_name is no supply net of [$block getName]"
}
set ground [expr {[$net getSigType] eq "GROUND"}]

# ----------------------------------------------------------------------------
# Layer resistances
# ----------------------------------------------------------------------------

# The kit's RC rules give kilohms per um of wire at the layer's minimum
# width and kilohms per via cut. Sheet resistance is that figure times the
# technology LEF's width, rounded up to the milliohm.
proc milliohms_up {ohms} {
  expr {ceil(round($ohms * 1e6) / 1e3) / 1e3}
}

set ohms {}
set rules [open $env(KIT_RC)]
foreach line [split [read $rules] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set width [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]
    dict set ohms $name [milliohms_up [expr {$value * 1000.0 * $width}]]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set ohms $name [milliohms_up [expr {$value * 1000.0}]]
  }
}
close $rules

# The kit gives M8, M9, V9 and Pad no resistance, and the solver stops on a
# layer without one. They take the values of M7 and V8, which is
# pessimistic for the wider top metals.
foreach {layer below} {M8 M7 M9 M7 V9 V8 Pad M7} {
  if {![dict exists $ohms $layer]} {
    dict set ohms $layer [dict get $ohms $below]
  }
}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  if {![dict exists $ohms $layer]} {
    error "ir_split: no resistance for $layer in $env(KIT_RC)"
  }
  [$tech findLayer $layer] setResistance [dict get $ohms $layer]
  puts [format "ir_split: resistance %-3s %7.3f" $layer [dict get $ohms $layer]]
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

set watts [dict create]
set table [open $env(IR_POWER)]
set header [split [gets $table] \t]
if {[lrange $header 0 1] ne {instance cell} || [lindex $header 5] ne "total_w"} {
  error "ir_split: $env(IR_POWER) has no columns instance, cell and total_w"
}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $table

# Each tile instance draws the net's share from its own sign-off run. Any
# other instance on two supplies stops the run, because the power run gives
# one figure for the cell and no split.
set tile_master $env(IR_TILE_MASTER)
set total 0.0
set cells 0
set tiles {}
foreach inst [$block getInsts] {
  set supplies {}
  set on_net 0
  foreach term [$inst getITerms] {
    set other [$term getNet]
    if {$other eq "NULL"} continue
    if {$other eq $net} {
      set on_net 1
    }
    if {[$other getSigType] eq "POWER"} {
      lappend supplies [$other getName]
    }
  }
  if {!$on_net} continue
  set supplies [lsort -unique $supplies]

  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {![dict exists $watts $plain]} {
    error "ir_split: $plain has no row in $env(IR_POWER)"
  }
  if {[[$inst getMaster] getName] eq $tile_master} {
    set power $env(IR_TILE_W)
    lappend tiles $plain
  } elseif {[llength $supplies] > 1} {
    error "ir_split: $plain is on [join $supplies {, }], and its power has no split"
  } else {
    set power [dict get $watts $plain]
  }
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  incr cells
}
puts [format "ir_split: %d instances on %s, %d of them %s, %.3f mW" \
  $cells $net_name [llength $tiles] $tile_master [expr {$total * 1e3}]]

# ----------------------------------------------------------------------------
# Sources at the feed points
# ----------------------------------------------------------------------------

# A feed point stands for a bump, a square of IR_FEED_UM on the net's wire
# of its layer, which must be the net's top layer. A point off every wire
# of the net stops the run, since the solver would move it to the nearest
# node.
proc write_sources {net points_file vsrc_file volts} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set half [expr {round($::env(IR_FEED_UM) * $dbu / 2.0)}]
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set top_layer ""
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [lsearch -exact -index 0 $wires [$layer getName]] >= 0} {
      set top_layer [$layer getName]
    }
  }

  set points [open $points_file]
  set vsrc [open $vsrc_file w]
  set feeds 0
  while {[gets $points line] >= 0} {
    if {[llength $line] != 3} {
      error "ir_split: $points_file: no layer, x and y in '$line'"
    }
    lassign $line layer x y
    if {$layer ne $top_layer} {
      error "ir_split: feed point $x, $y is on $layer, and the top layer of [$net getName] is $top_layer"
    }
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set landed 0
    foreach wire $wires {
      lassign $wire wire_layer x0 y0 x1 y1
      if {$wire_layer eq $layer && $cx - $half >= $x0 && $cx + $half <= $x1
          && $cy - $half >= $y0 && $cy + $half <= $y1} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      error "ir_split: feed point $layer $x, $y is not within a wire of [$net getName]"
    }
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $::env(IR_FEED_UM) $volts]
    incr feeds
  }
  close $points
  close $vsrc
  if {!$feeds} {
    error "ir_split: no feed point of [$net getName] in $points_file"
  }
  puts "ir_split: [$net getName] fed at $feeds points on $top_layer"
  return $feeds
}

set feeds [write_sources $net $env(IR_SOURCES) $out/$net_name.vsrc [expr {$ground ? 0.0 : $supply}]]

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# The solver turns a ground net's power into current at the voltage of the
# power net solved last in the session, and stops where none was solved.
# A ground net's run therefore solves IR_REFERENCE_NET first and drops that
# result.
if {$ground} {
  set reference [$block findNet $env(IR_REFERENCE_NET)]
  if {$reference eq "NULL" || [$reference getSigType] ne "POWER"} {
    error "ir_split: $env(IR_REFERENCE_NET) is no power net"
  }
  write_sources $reference $env(IR_REFERENCE_SOURCES) $out/$net_name.reference.vsrc $supply
  analyze_power_grid -net $env(IR_REFERENCE_NET) -vsrc $out/$net_name.reference.vsrc
}

set start [clock seconds]
analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv \
  -enable_em -em_outfile $out/$net_name.current.csv
puts "ir_split: $net_name solved in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Worst instance pin, and worst tile pin
# ----------------------------------------------------------------------------

set worst -1.0
set worst_tile -1.0
set csv [open $out/$net_name.voltage.csv]
gets $csv
while {[gets $csv line] >= 0} {
  lassign [split $line ,] inst term layer x y voltage
  set drop [expr {$ground ? $voltage : $supply - $voltage}]
  if {$drop > $worst} {
    set worst $drop
    set place [list $inst $x $y]
  }
  if {$drop > $worst_tile && [lsearch -exact $tiles $inst] >= 0} {
    set worst_tile $drop
    set tile_place [list $inst $x $y]
  }
}
close $csv
if {$worst < 0 || $worst_tile < 0} {
  error "ir_split: $out/$net_name.voltage.csv holds no pin of the net, or none of a tile"
}

set summary [open $out/$net_name.summary w]
puts $summary [format "%-10s %s" net $net_name]
puts $summary [format "%-10s %.3f" supply_v $supply]
puts $summary [format "%-10s %.6e" power_w $total]
puts $summary [format "%-10s %d" instances $cells]
puts $summary [format "%-10s %d" tiles [llength $tiles]]
puts $summary [format "%-10s %d" feeds $feeds]
puts $summary [format "%-10s %.3f %.3f %s %s %s" worst [expr {$worst * 1e3}] \
  [expr {100.0 * $worst / $supply}] {*}$place]
puts $summary [format "%-10s %.3f %.3f %s %s %s" worst_tile [expr {$worst_tile * 1e3}] \
  [expr {100.0 * $worst_tile / $supply}] {*}$tile_place]
close $summary
