# ============================================================================
# model_check.tcl                 Liberty model timed against the routed level
# ============================================================================

source flow/handoff/common.tcl
set corner $::env(HANDOFF_CORNER)
file delete $checks/${level}_${corner}_model.rpt

# Model in its wrapper
read_liberty $handoff/${level}_$corner.lib
read_verilog $checks/${level}_wrapper.v
link_design ${level}_wrapper
read_sdc $checks/${level}_${corner}_wrapper.sdc
group_slacks $checks/${level}_${corner}_model.txt

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set tolerance $::env(HANDOFF_TOLERANCE)
set routed [read_slacks $checks/${level}_${corner}_routed.txt]
set model [read_slacks $checks/${level}_${corner}_model.txt]
if {![dict size $routed]} { error "handoff: no routed slacks of $level at $corner" }

set lines [list [format "%-40s %10s %10s %10s" "bus check clock" routed_ps model_ps difference]]
set misses {}
set worst 0.0
set worst_key ""
foreach key [lsort -unique [concat [dict keys $routed] [dict keys $model]]] {
  if {![dict exists $routed $key] || ![dict exists $model $key]} {
    set side [expr {[dict exists $routed $key] ? "model" : "routed level"}]
    lappend misses "$key: no path in the $side"
    lappend lines [format "%-40s %s" $key "no path in the $side"]
    continue
  }
  set difference [expr {[dict get $model $key] - [dict get $routed $key]}]
  lappend lines [format "%-40s %10.2f %10.2f %+10.2f" $key [dict get $routed $key] [dict get $model $key] $difference]
  if {abs($difference) > abs($worst) || $worst_key eq ""} {
    set worst $difference
    set worst_key $key
  }
  if {abs($difference) > $tolerance} {
    lappend misses [format "%s: model %+.2f ps from the routed level" $key $difference]
  }
}
set summary [format "model check %s %s: %d slacks, worst difference %+.2f ps (%s), tolerance %s ps, %d misses" \
  $level $corner [dict size $routed] $worst $worst_key $tolerance [llength $misses]]
lappend lines $summary
write_text $checks/${level}_${corner}_comparison.txt "[join $lines \n]\n"
puts $summary
foreach miss [lrange $misses 0 19] { puts "  $miss" }
if {[llength $misses]} { error "handoff: the $corner model of $level does not match the routed level" }
file copy -force $checks/${level}_${corner}_comparison.txt $checks/${level}_${corner}_model.rpt
