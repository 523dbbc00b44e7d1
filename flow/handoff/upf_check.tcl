# ============================================================================
# upf_check.tcl                   Power intent read on the routed level
# ============================================================================

source flow/handoff/common.tcl
read_views
read_db $::env(HANDOFF_DB)
read_upf -file $handoff/$level.upf

# Power domains
set domains [lmap domain [[ord::get_db_block] getPowerDomains] { $domain getName }]
if {![llength $domains]} { error "handoff: $handoff/$level.upf defines no power domain" }
set summary "upf check $level: power domains [join $domains {, }]"
puts $summary
write_text $checks/${level}_upf.rpt "$summary\n"
