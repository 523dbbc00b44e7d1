# ============================================================================
# spef_check.tcl                  Parasitics read on the routed level
# ============================================================================

# The drivers of a few nets without load, such as the outputs at the ring's
# east end, have no parasitics. Beyond 1% of the nets the SPEF does not
# belong to the layout.
source flow/handoff/common.tcl
read_views
read_routed

with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "handoff: no count of unannotated drivers for $level"
}
set nets [llength [get_nets -hierarchical *]]
set limit [expr {$nets / 100}]
set summary "spef check $level: $unannotated of $nets nets have an unannotated driver, limit $limit (1%)"
puts $summary
if {$unannotated > $limit} { error "handoff: $::env(HANDOFF_SPEF) does not annotate $level" }
write_text $checks/${level}_spef.rpt "$summary\n"
