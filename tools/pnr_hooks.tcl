# ============================================================================
# pnr_hooks.tcl                   Options of laypnr for the stage scripts
# ============================================================================

# The tree builder spends skew on timing unless -max_skew bounds it, and
# the port budgets then lose their reference.
if {[info exists ::env(CTS_MAX_SKEW)]} {
  set cts_options [list -max_skew $::env(CTS_MAX_SKEW)]
}
