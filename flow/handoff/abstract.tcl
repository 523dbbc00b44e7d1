# ============================================================================
# abstract.tcl                    Abstract of a routed level
# ============================================================================

source flow/handoff/common.tcl
read_views
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
