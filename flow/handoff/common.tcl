# ============================================================================
# common.tcl                      Views and slack tables of the hand-off
# ============================================================================

set level $::env(HANDOFF_LEVEL)
set handoff $::env(HANDOFF_DIR)
set checks $handoff/checks
file mkdir $checks
set_thread_count $::env(PNR_THREADS)

# Kit views of the run's corner, and the macros that the level places
proc read_views {} {
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEFS) $::env(HANDOFF_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(KIT_LIBS) $::env(HANDOFF_LIBS)] {
    read_liberty $lib
  }
}

proc read_routed {} {
  read_db $::env(HANDOFF_DB)
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Ports by bus, as {name {ports}}
proc port_groups {} {
  set groups [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    regsub {\[\d+\]$} [get_name $port] {} name
    dict lappend groups $name $port
  }
  return $groups
}

# Worst setup and hold slack of the paths from each input bus and to each
# output bus, for each check and port clock. A model has a pin for each
# clock port alone and carries a clock generated inside as arcs of the
# clock it comes from, so roots maps such a clock to that port clock.
proc group_slacks {path {roots {}}} {
  set worst [dict create]
  set lines {}
  dict for {name ports} [port_groups] {
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
        set clock [get_name [get_property $end endpoint_clock]]
        if {[dict exists $roots $clock]} { set clock [dict get $roots $clock] }
        set key [list $name $direction $check $clock]
        set slack [get_property $end slack]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
      }
    }
  }
  set lines [lmap {key slack} $worst { format "%-28s %-6s %-5s %-12s %10.2f" {*}$key $slack }]
  write_text $path "[join $lines \n]\n"
  return [llength $lines]
}

# Slack table as {key slack}
proc read_slacks {path} {
  set found [dict create]
  foreach line [split [read_text $path] \n] {
    if {[string trim $line] eq ""} continue
    if {[scan $line "%s %s %s %s %f" name direction check clock slack] != 5} {
      error "handoff: unreadable line in $path: $line"
    }
    dict set found "$name $check $clock" $slack
  }
  return $found
}
