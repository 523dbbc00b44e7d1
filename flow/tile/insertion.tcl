# ============================================================================
# insertion.tcl                   Tile's clock insertion delay, as its views count it
# ============================================================================

# Mean clock arrival at the tile's registers in a session of one corner,
# with the clock pin driven by the views' input slew and not by the
# constraints' driving cell, so that it is the insertion that the timing
# view counts into its arcs. The top balances its trees on it.
proc write_insertion {corner} {
    set found [::clock_arrival::sinks clk]
    if {[dict size $found] != 1} {
        error "write_insertion: [dict size $found] corners loaded, one expected"
    }
    set values [dict values [lindex [dict values $found] 0]]
    if {![llength $values]} { error "write_insertion: no register clocked by clk" }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    file mkdir $::tile_dir/reports
    set file [open $::tile_dir/reports/3_insertion_$corner.rpt w]
    puts $file [format "insertion_%s_ps %.1f" $corner $mean]
    puts $file [format "registers %d" [llength $values]]
    close $file
    puts [format "view: insertion at %s %.1f ps over %d registers" $corner $mean [llength $values]]
}
